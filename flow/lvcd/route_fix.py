# Last fixes on the routed database, in place on 5_route.odb, from the list in
# flow/lvcd/route_fix.txt. Each line names what it mends:
#
#   shift NET X Y DX DY   every point of NET's wire at (X, Y) um moves by (DX, DY) um: the
#                         vias and the ends of the segments there move together, so the
#                         wire stays connected. The router's checker looks within 2 um of
#                         the points before and after: before, a marker must name NET;
#                         after, no marker may name a listed net and none may be new.
#   swap INST MASTER      INST takes MASTER, a cell of the same size, site and pin shapes
#                         (a threshold-voltage variant), so no wire changes.
#
# The routing of a shifted net is written out of the database as DEF, edited and read back.
# The stage reads the database as the post-route ECO left it (a copy kept as
# 5_5_route_fix_in.odb), so it can run again after the list changes.
import os
import json
import re
import resource
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from messages import fail, info

started = time.time()
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
objects = os.environ["OBJECTS_DIR"]
listing = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_fix.txt")
source = f"{results}/5_5_route_fix_in.odb"
if not os.path.exists(source):
    shutil.copyfile(f"{results}/5_route.odb", source)

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} fix_message")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set fix_message')}")
    return design.evalTclString("set fix_message")


tcl("set_thread_count $::env(NUM_CORES)")
after_mode = os.environ.get("ROUTE_FIX_AFTER") == "1"
tcl(f"read_db {results}/5_5_route_fix.odb" if after_mode else f"read_db {source}")
block = design.getBlock()
db = block.getDb()
micron = block.getDbUnitsPerMicron()


def dbu(text):
    value = float(text) * micron
    if abs(value - round(value)) > 1e-6:
        fail(f"{text} um is not on the database grid of {listing}")
    return int(round(value))


shifts = []
swaps = []
with open(listing) as lines:
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "shift" and len(words) == 6:
            if block.findNet(words[1]) is None:
                fail(f"{words[1]} of {listing} is not in the routed database")
            shifts.append((words[1], dbu(words[2]), dbu(words[3]), dbu(words[4]), dbu(words[5])))
        elif words[0] == "swap" and len(words) == 3:
            if block.findInst(words[1]) is None:
                fail(f"{words[1]} of {listing} is not in the routed database")
            if db.findMaster(words[2]) is None:
                fail(f"{words[2]} of {listing} is not a cell of the libraries")
            swaps.append((words[1], words[2]))
        else:
            fail(f"unparsed line in {listing}: {line.strip()}")
if not shifts and not swaps:
    fail(f"nothing listed in {listing}")
if len({(s[0], s[1], s[2]) for s in shifts}) != len(shifts) or len({s[0] for s in swaps}) != len(swaps):
    fail(f"an item is listed twice in {listing}")


# --- swaps ---------------------------------------------------------------------------------
def pin_shapes(master):
    shapes = {}
    for term in master.getMTerms():
        boxes = []
        for pin in term.getMPins():
            for box in pin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes[term.getName()] = sorted(boxes)
    return shapes


for name, master_name in ([] if after_mode else swaps):
    inst = block.findInst(name)
    old, new = inst.getMaster(), db.findMaster(master_name)
    if old.getName() == new.getName():
        fail(f"{name} is already a {master_name}")
    if (old.getWidth(), old.getHeight(), old.getSite().getName()) != \
            (new.getWidth(), new.getHeight(), new.getSite().getName()):
        fail(f"{master_name} differs from {old.getName()} in size or site")
    if pin_shapes(old) != pin_shapes(new):
        fail(f"{master_name} differs from {old.getName()} in its pins")
    if not inst.swapMaster(new):
        fail(f"{name} did not take {master_name}")
    info(f"swap: {name} {old.getName()} -> {master_name}")


# --- shifts --------------------------------------------------------------------------------
# markers of the router's checker in a box; those within 50 nm of the box's edge are left
# out, since the checker clips the shapes there and reports the cut ends
def markers(box, label):
    path = f"{reports}/5_5_route_fix_{label}.rpt"
    if os.path.exists(path):
        os.remove(path)
    tcl(f"drt::check_drc -box {{{' '.join(str(v) for v in box)}}} -output_file {path} -marker_name route_fix_{label}")
    if not os.path.exists(path):
        fail(f"the checker wrote no {path}")
    edge = 0.05
    found = set()
    kind = sources = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                sources = tuple(sorted(word.split(":", 1)[1] for word in text.split()[1:] if ":" in word))
            elif text.startswith("bbox"):
                numbers = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
                if numbers is None or kind is None or sources is None:
                    fail(f"unparsed line in {path}: {text}")
                x0, y0, x1, y1 = (float(numbers.group(i)) for i in range(1, 5))
                inside = (x0 - box[0] / micron > edge and y0 - box[1] / micron > edge
                          and box[2] / micron - x1 > edge and box[3] / micron - y1 > edge)
                if inside:
                    found.add((kind, sources, numbers.group(5), x0, y0, x1, y1))
                kind = sources = None
            elif text:
                fail(f"unparsed line in {path}: {text}")
    return found


def describe(marker):
    kind, sources, layer, x0, y0, x1, y1 = marker
    return f"{kind}/{layer}: {' '.join(sources)} at ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f}) um"


# the routing statements of the named nets, as written by write_def
def routing_of(names):
    path = f"{objects}/5_5_route_fix.def"
    tcl(f"write_def {path}")
    found = {}
    current = None
    with open(path) as text:
        in_nets = False
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            head = line.strip()
            if head.startswith("- "):
                name = head.split()[1]
                current = name if name in names else None
                if current is not None:
                    found[current] = [head]
            elif current is not None:
                found[current].append(head)
            if current is not None and head.endswith(";"):
                current = None
    os.remove(path)
    for name in names:
        if name not in found:
            fail(f"write_def gave no routing of {name}")
    return found


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# the net's wire statements with each listed point moved, and the count of points moved
def moved_routing(name, lines, moves):
    text = " ".join(lines)
    start = text.find("+ ROUTED ")
    if start < 0:
        fail(f"{name} has no ROUTED wire in the DEF")
    body = text[start + len("+ ROUTED "):].rstrip()
    if not body.endswith(";"):
        fail(f"unparsed routing of {name}: no closing ;")
    body = body[:-1].strip()
    if "+" in body:
        fail(f"unparsed routing of {name}: a further + section")
    statements = []
    count = {point: 0 for point in moves}
    for statement in body.split(" NEW "):
        layer = statement.split()[0]
        rest = statement[len(layer):]
        out = [layer]
        last = None
        position = 0
        for match in POINT.finditer(rest):
            between = rest[position:match.start()].strip()
            if between:
                fail(f"unparsed routing of {name}: {between}")
            position = match.end()
            px, py, ext = match.group(1), match.group(2), match.group(3)
            px = last[0] if px == "*" else int(px)
            py = last[1] if py == "*" else int(py)
            last = (px, py)
            if (px, py) in moves:
                count[(px, py)] += 1
                px, py = px + moves[last][0], py + moves[last][1]
            out.append(f"( {px} {py}{'' if ext is None else ' ' + ext} )")
            if rest[position:].lstrip().startswith("RECT"):
                break
        tail = rest[position:].strip()
        if last is None or (tail and not re.fullmatch(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|\w+", tail)):
            fail(f"unparsed routing of {name}: {statement}")
        if tail:
            out.append(tail)
        statements.append(" ".join(out))
    for (px, py), found in count.items():
        if not found:
            fail(f"{name} has no wire point at ({px / micron}, {py / micron}) um")
    return statements, sum(count.values())


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()} has no wire")
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            layer = shape.getTechVia().getName() if shape.isVia() else shape.getTechLayer().getName()
            shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(shapes)


if after_mode:
    with open(f"{objects}/5_5_route_fix_before.json") as saved:
        state = json.load(saved)
    box = tuple(state["box"])
    listed = set(state["nets"])
    before = {(m[0], tuple(m[1]), *m[2:]) for m in state["before"]}
    after = markers(box, "after")
    left = [m for m in after if listed & set(m[1])]
    new = after - before
    info(f"after: {len(after)} markers inside the box, {len(left)} name a shifted net, {len(new)} new"
         + "".join(f"\n  {describe(m)}" for m in sorted(set(left) | new)))
    if left or new:
        fail("a marker names a shifted net or is new after the shift")
    for marker in sorted(m for m in before - after if listed & set(m[1])):
        info(f"mended: {describe(marker)}")
    sys.exit(0)


if shifts:
    margin = 2 * micron
    xs = [s[1] for s in shifts] + [s[1] + s[3] for s in shifts]
    ys = [s[2] for s in shifts] + [s[2] + s[4] for s in shifts]
    box = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    moves = {}
    for name, x, y, dx, dy in shifts:
        moves.setdefault(name, {})[(x, y)] = (dx, dy)
    before = markers(box, "before")
    named = [m for m in before if set(moves) & set(m[1])]
    info(f"before: {len(before)} markers inside the box, {len(named)} name a shifted net"
         + "".join(f"\n  {describe(m)}" for m in sorted(named)))
    for name in moves:
        if not any(name in m[1] for m in named):
            fail(f"no marker names {name} before the shift, so the list does not fit this route")

    routing = routing_of(set(moves))
    old_shapes = {name: wire_shapes(block.findNet(name)) for name in moves}
    path = f"{objects}/5_5_route_fix_nets.def"
    with open(path, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        out.write(f"DESIGN {block.getName()} ;\nUNITS DISTANCE MICRONS {micron} ;\nNETS {len(moves)} ;\n")
        for name, points in moves.items():
            statements, count = moved_routing(name, routing[name], points)
            info(f"shift: {name}, {count} wire points moved at {len(points)} places")
            out.write(f"- {name} + ROUTED " + "\nNEW ".join(statements) + " ;\n")
        out.write("END NETS\nEND DESIGN\n")
    counts = (len(block.getInsts()), len(block.getNets()), block.getDieArea().dx(), block.getDieArea().dy())
    for name in moves:
        odb.dbWire_destroy(block.findNet(name).getWire())
    tcl(f"read_def -floorplan_initialize {path}")
    if (len(block.getInsts()), len(block.getNets()), block.getDieArea().dx(), block.getDieArea().dy()) != counts:
        fail("reading the edited routing changed the block's cells, nets or die")
    # the wire keeps its shapes but for those at the moved points
    for name, points in moves.items():
        new_shapes = wire_shapes(block.findNet(name))
        if len(new_shapes) != len(old_shapes[name]):
            fail(f"{name} has {len(new_shapes)} wire shapes after the shift, {len(old_shapes[name])} before")
        changed = set(new_shapes) ^ set(old_shapes[name])
        for shape in changed:
            cx, cy = (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2
            if not any(abs(cx - x - d * dx) < micron and abs(cy - y - d * dy) < micron
                       for (x, y), (dx, dy) in points.items() for d in (0, 1)):
                fail(f"{name}: a wire shape away from the moved points changed: {shape}")
        info(f"{name}: {len(set(new_shapes) - set(old_shapes[name]))} wire shapes changed, {len(new_shapes)} in all")

    with open(f"{objects}/5_5_route_fix_before.json", "w") as out:
        json.dump({"box": box, "nets": sorted(moves), "before": sorted(before)}, out)

tcl(f"write_db {results}/5_5_route_fix.odb")
if shifts:
    # the router's checker keeps the design that it read first, so the check after the
    # shift reads the written database in a process of its own
    openroad = os.environ.get("OPENROAD_EXE")
    if not openroad or not os.access(openroad, os.X_OK):
        fail("OPENROAD_EXE does not name the openroad program, so the check after the shift cannot run")
    check = subprocess.run([openroad, "-python", "-exit", "-no_init", os.path.abspath(__file__)],
                           env=dict(os.environ, ROUTE_FIX_AFTER="1"))
    if check.returncode != 0:
        fail(f"the check after the shift ended with status {check.returncode}")
os.replace(f"{results}/5_5_route_fix.odb", f"{results}/5_route.odb")
info(f"done in {time.time() - started:.0f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
