# Where the post-route ECO's repair route ends with markers of the router, nets that it
# routed again without a change of their pins take back their wires of the full detailed
# route (5_3_fillcell.odb), which the router ended with no marker. It starts with the
# changed nets at the markers and goes on in rounds: the router's checker looks around every
# wire given back, in the new database and in the full route (it reports markers in the full
# route too, which the router did not count), and each changed net that a marker of the new
# database names and the full route has not is given back in the next round. A net whose
# pins or cells changed, or whose old wire passes a new cell, cannot take its wire back and
# stops the stage, as does a marker left after the last round.
#
# The stage writes 5_route.odb in place from the repair's result, kept as
# 5_5_route_restore_in.odb, so it can run again. With no marker left by the repair, or no
# repair, the database stays as it is.
import os
import resource
import shutil
import subprocess
import sys
import tempfile
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from markers import read_markers
from messages import fail, info

started = time.time()
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
objects = os.environ["OBJECTS_DIR"]
source = f"{results}/5_5_route_restore_in.odb"
full_route = f"{results}/5_3_fillcell.odb"
repair_report = f"{reports}/5_4_route_repair_drc.rpt"
check_mode = os.environ.get("ROUTE_RESTORE_CHECK")
# spacing reach of one wire to another: ASAP7's widest end-of-line and spacing rules on M1
# to M7 reach well under 0.1 um
MARGIN_UM = 0.2
EDGE_UM = 0.05

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} restore_message")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set restore_message')}")
    return design.evalTclString("set restore_message")


# --- the check, in a process of its own: the router's checker keeps the design it read first
if check_mode:
    tcl(f"set_thread_count $::env(NUM_CORES)")
    tcl(f"read_db {os.environ['ROUTE_RESTORE_DB']}")
    micron = design.getBlock().getDbUnitsPerMicron()
    found = []
    for index, line in enumerate(open(f"{objects}/5_5_route_restore_boxes.txt")):
        box = [int(v) for v in line.split()]
        path = f"{reports}/5_5_route_restore_{check_mode}_{index}.rpt"
        if os.path.exists(path):
            os.remove(path)
        tcl(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {path} -marker_name restore_{index}")
        if not os.path.exists(path):
            fail(f"the checker wrote no {path}")
        for marker in read_markers(path):
            x0, y0, x1, y1 = marker[3:]
            # the checker clips shapes at the box and reports their cut ends
            if (x0 - box[0] / micron > EDGE_UM and y0 - box[1] / micron > EDGE_UM
                    and box[2] / micron - x1 > EDGE_UM and box[3] / micron - y1 > EDGE_UM):
                found.append(marker)
    with open(f"{objects}/5_5_route_restore_{check_mode}.txt", "w") as out:
        for kind, sources, layer, x0, y0, x1, y1 in found:
            out.write(f"{kind}\t{' '.join(sources)}\t{layer}\t{x0} {y0} {x1} {y1}\n")
    sys.exit(0)

# --- the repair's markers ----------------------------------------------------------------
if not os.path.exists(source):
    shutil.copyfile(f"{results}/5_route.odb", source)
repaired = os.path.exists(f"{results}/5_4_changes.txt")
if not repaired:
    info("no repair route ran, so the route stays as it is")
    shutil.copyfile(source, f"{results}/5_route.odb")
    sys.exit(0)
if not os.path.exists(repair_report):
    fail(f"the repair route wrote no {repair_report}")
markers = read_markers(repair_report)
if not markers:
    info("the repair route left no marker, so the route stays as it is")
    shutil.copyfile(source, f"{results}/5_route.odb")
    sys.exit(0)
info(f"the repair route left {len(markers)} markers")

tcl("set_thread_count $::env(NUM_CORES)")
tcl(f"read_db {source}")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
margin = int(MARGIN_UM * micron)
full_db = odb.dbDatabase.create()
if odb.read_db(full_db, full_route) is None:
    fail(f"{full_route} could not be read")
full = full_db.getChip().getBlock()


def pins(net):
    return sorted([(t.getInst().getName(), t.getMTerm().getName()) for t in net.getITerms()]
                  + [("PIN", t.getName()) for t in net.getBTerms()])


def shapes(net):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


def pin_shapes(master):
    return sorted((term.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry())


# nets whose wire the repair changed, and whether each could take its old wire back
changed = {}
blocked = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    old = full.findNet(name)
    now_shapes = shapes(net)
    if old is None:
        blocked[name] = "a new net"
        changed[name] = (now_shapes, [])
        continue
    old_shapes = shapes(old)
    if now_shapes == old_shapes:
        continue
    changed[name] = (now_shapes, old_shapes)
    if pins(net) != pins(old):
        blocked[name] = "its pins changed"
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        before = full.findInst(inst.getName())
        if (inst.getLocation() != before.getLocation() or inst.getOrient() != before.getOrient()
                or pin_shapes(inst.getMaster()) != pin_shapes(before.getMaster())):
            blocked[name] = f"its cell {inst.getName()} moved or changed its pins"
            break
info(f"the repair changed the wires of {len(changed)} nets, {len(blocked)} of which cannot take their old wire back")

# square bins of the shapes of every changed net as it is now, and of every new cell
BIN = 5 * micron


def bins_of(box):
    for column in range((box[0] - margin) // BIN, (box[2] + margin) // BIN + 1):
        for row in range((box[1] - margin) // BIN, (box[3] + margin) // BIN + 1):
            yield column, row


def near(a, b):
    return a[0] - margin < b[2] and b[0] - margin < a[2] and a[1] - margin < b[3] and b[1] - margin < a[3]


current = {}
for name, (now_shapes, _) in changed.items():
    for shape in now_shapes:
        for key in bins_of(shape[1:]):
            current.setdefault(key, []).append((name, shape[1:]))
# fill cells hold no signal shapes, and the repair placed them again under other names
new_cells = [inst for inst in block.getInsts()
             if full.findInst(inst.getName()) is None and not inst.getMaster().isFiller()]
cell_bins = {}
for inst in new_cells:
    box = inst.getBBox()
    corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for key in bins_of(corners):
        cell_bins.setdefault(key, []).append((inst.getName(), corners))


# the nets that a wire given back would meet: changed nets near its old shapes, new cells near them
def neighbours(name):
    nets = set()
    cells = set()
    for shape in changed[name][1]:
        corners = shape[1:]
        for key in bins_of(corners):
            nets.update(other for other, box in current.get(key, ()) if other != name and near(corners, box))
            cells.update(cell for cell, box in cell_bins.get(key, ()) if near(corners, box))
    return nets, cells


# the first nets: every changed net with a shape near a marker
restore = set()
for marker in markers:
    corners = tuple(int(round(v * micron)) for v in marker[3:])
    for key in bins_of(corners):
        restore.update(name for name, box in current.get(key, ()) if near(corners, box))
    restore.update(name for name in marker[1] if name in changed)
info(f"{len(restore)} changed nets lie at the markers")

# the old wires of every changed net as the full route's DEF gives them, with the net's rule
with tempfile.TemporaryDirectory(dir=objects) as scratch:
    script = f"{scratch}/write.tcl"
    with open(script, "w") as out:
        out.write(f"read_db {full_route}\nwrite_def {scratch}/full.def\n")
    openroad = os.environ.get("OPENROAD_EXE")
    if not openroad or not os.access(openroad, os.X_OK):
        fail("OPENROAD_EXE does not name the openroad program")
    written = subprocess.run([openroad, "-no_splash", "-no_init", "-exit", script], capture_output=True, text=True)
    if written.returncode != 0 or not os.path.exists(f"{scratch}/full.def"):
        fail(f"write_def of the full route ended with status {written.returncode}")
    entries = {}
    with open(f"{scratch}/full.def") as text:
        in_nets = False
        current_name = None
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            head_text = line.strip()
            if head_text.startswith("- "):
                name = head_text.split()[1]
                current_name = name if name in changed and name not in blocked else None
                if current_name is not None:
                    entries[current_name] = [head_text]
            elif current_name is not None:
                entries[current_name].append(head_text)
            if current_name is not None and head_text.endswith(";"):
                current_name = None


# each entry without its pins: the rule and the routing
def routing_entry(name):
    if name not in entries:
        fail(f"the full route's DEF has no entry for {name}")
    text = " ".join(entries[name])
    start = text.find("+ ROUTED ")
    if start < 0:
        fail(f"{name} has no ROUTED wire in the full route's DEF")
    sections = [section.strip() for section in text[:start].split(" + ")[1:]]
    kept = [f"+ {section}" for section in sections if section.split()[0] == "NONDEFAULTRULE"]
    others = [section for section in sections if section.split()[0] not in ("NONDEFAULTRULE", "USE")]
    if others:
        fail(f"unparsed section of {name} in the full route's DEF: {others[0]}")
    return f"- {name} {' '.join(kept)} {text[start:]}"


# gives the named nets their old wires
def give_back(names, round_number):
    path = f"{objects}/5_5_route_restore_nets_{round_number}.def"
    with open(path, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        out.write(f"DESIGN {block.getName()} ;\nUNITS DISTANCE MICRONS {micron} ;\nNETS {len(names)} ;\n")
        for name in sorted(names):
            out.write(routing_entry(name) + "\n")
        out.write("END NETS\nEND DESIGN\n")
    counts = (len(block.getInsts()), len(block.getNets()), block.getDieArea().dx(), block.getDieArea().dy())
    for name in names:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    tcl(f"read_def -floorplan_initialize {path}")
    if (len(block.getInsts()), len(block.getNets()), block.getDieArea().dx(), block.getDieArea().dy()) != counts:
        fail("reading the old wires changed the block's cells, nets or die")
    for name in sorted(names):
        if shapes(block.findNet(name)) != changed[name][1]:
            fail(f"{name} does not have the shapes of its wire in the full route after the read")


TILE = 40 * micron
OVERLAP = 2 * micron


# boxes around the wires given back, merged where they meet
def boxes_of(names):
    boxes = []
    for name in sorted(names):
        old = changed[name][1]
        boxes.append([min(s[1] for s in old) - micron, min(s[2] for s in old) - micron,
                      max(s[3] for s in old) + micron, max(s[4] for s in old) + micron])
    merged = True
    while merged:
        merged = False
        out = []
        for box in boxes:
            for other in out:
                if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                    other[:] = [min(box[0], other[0]), min(box[1], other[1]),
                                max(box[2], other[2]), max(box[3], other[3])]
                    merged = True
                    break
            else:
                out.append(box)
        boxes = out
    # The checker's memory grows with its box (one of 18,000 um2 held 44 GB), so each box is
    # cut into tiles that overlap by more than a marker's size: a marker cut off at one
    # tile's edge lies inside the next one, and one seen twice counts once.
    tiles = []
    for x0, y0, x1, y1 in boxes:
        for tx in range(x0, x1, TILE - OVERLAP):
            for ty in range(y0, y1, TILE - OVERLAP):
                tiles.append([tx, ty, min(tx + TILE, x1), min(ty + TILE, y1)])
                if ty + TILE >= y1:
                    break
            if tx + TILE >= x1:
                break
    return tiles


# Rounds: the nets are given back, the checker looks around every wire given back, in the
# new database and in the full route, and each changed net that a marker of the first and not
# of the second names is given back in the next round. The stage ends when no such marker is
# left.
ROUNDS = 12
given = set()
found = {}
full_boxes = None
for round_number in range(1, ROUNDS + 1):
    for name in sorted(restore - given):
        if name in blocked:
            fail(f"{name} is at a marker or beside a wire given back, and cannot take its old wire back: "
                 f"{blocked[name]}")
        cells = neighbours(name)[1]
        if cells:
            fail(f"the old wire of {name} passes new cells {sorted(cells)[:5]}")
    give_back(restore - given, round_number)
    given |= restore
    boxes = boxes_of(given)
    with open(f"{objects}/5_5_route_restore_boxes.txt", "w") as out:
        for box in boxes:
            out.write(" ".join(map(str, box)) + "\n")
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / micron ** 2
    tcl(f"write_db {results}/5_5_route_restore.odb")
    # the checker reports markers in the full route too, which its router did not count: a
    # marker counts only where the full route has none of its kind, nets and place
    # one check at a time (a check of 15,000 um2 held 24 GB), the full route's only where the
    # boxes changed
    for mode, database in (("after", f"{results}/5_5_route_restore.odb"), ("full", full_route)):
        if mode == "full" and full_boxes == boxes:
            continue
        result = f"{objects}/5_5_route_restore_{mode}.txt"
        if os.path.exists(result):
            os.remove(result)
        check = subprocess.run([os.environ["OPENROAD_EXE"], "-python", "-exit", "-no_init", os.path.abspath(__file__)],
                               env=dict(os.environ, ROUTE_RESTORE_CHECK=mode, ROUTE_RESTORE_DB=database))
        if check.returncode != 0 or not os.path.exists(result):
            fail(f"the checker's run on {database} ended with status {check.returncode}")
        found[mode] = {tuple(line.rstrip("\n").split("\t")) for line in open(result) if line.strip()}
        for fields in found[mode]:
            if len(fields) != 4:
                fail(f"unparsed line in {result}: {fields}")
    full_boxes = [list(box) for box in boxes]
    new_markers = sorted(found["after"] - found["full"])
    named = [fields for fields in new_markers if given & set(fields[1].split())]
    others = {net for fields in new_markers for net in fields[1].split() if net not in given and net in changed}
    info(f"round {round_number}: {len(given)} nets given back, {len(boxes)} checker tiles over {area:.0f} um2, "
         f"{len(new_markers)} markers not in the full route, {len(named)} naming a net given back, "
         f"{len(others)} more changed nets named")
    for kind, sources, layer, corners in new_markers[:20]:
        info(f"  {kind}/{layer}: {sources} at {corners} um")
    if not new_markers:
        break
    if not others:
        fail("markers are left that name no further changed net")
    restore |= others
else:
    fail(f"markers are still left after {ROUNDS} rounds")

os.replace(f"{results}/5_5_route_restore.odb", f"{results}/5_route.odb")
info(f"done in {time.time() - started:.0f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
