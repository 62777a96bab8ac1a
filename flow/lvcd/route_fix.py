# Last markers of the routed database: the nets listed in flow/lvcd/route_fix.txt are routed
# again, every other wire held, on 5_route.odb in place. Each listed net names the sign-off
# marker that it mends; the router itself reported none of them. A listed net that the
# database lacks stops the stage, and so does any marker left on the routed nets.
import os
import resource
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from messages import fail, info
from wires import restore_guides, saved_guides

started = time.time()
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
listing = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_fix.txt")

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} fix_message")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set fix_message')}")
    return design.evalTclString("set fix_message")


tcl("set_thread_count $::env(NUM_CORES)")
tcl(f"read_db {results}/5_route.odb")
block = design.getBlock()

names = []
with open(listing) as lines:
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] != "net":
            fail(f"unparsed line in {listing}: {line.strip()}")
        if block.findNet(words[1]) is None:
            fail(f"{words[1]} of {listing} is not in 5_route.odb")
        names.append(words[1])
if not names:
    fail(f"no net in {listing}")

if len(set(names)) != len(names):
    fail(f"a net is listed twice in {listing}")
# the box around a net's wire shapes, or None without a wire
def wire_box(net):
    wire = net.getWire()
    if wire is None:
        return None
    corners = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            corners.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    if not corners:
        return None
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[2] for c in corners), max(c[3] for c in corners))


# markers of the router's checker within 2 um of the listed nets' wires that name one of them
def markers(label):
    micron = block.getDbUnitsPerMicron()
    boxes = [wire_box(block.findNet(name)) for name in names]
    boxes = [box for box in boxes if box is not None]
    if not boxes:
        fail("no listed net has a wire to check")
    margin = 2 * micron
    area = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
            max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)
    path = f"{reports}/5_5_route_fix_{label}.rpt"
    if os.path.exists(path):
        os.remove(path)
    tcl(f"drt::check_drc -box {{{' '.join(str(v) for v in area)}}} -output_file {path} -marker_name route_fix_{label}")
    if not os.path.exists(path):
        fail(f"the checker wrote no {path}")
    found = []
    kind = None
    with open(path) as report:
        for line in report:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                sources = [word.split(":", 1)[1] for word in text.split()[1:] if ":" in word]
                if any(name in names for name in sources):
                    found.append(f"{kind}: {' '.join(sources)}")
            elif text.startswith("bbox") or not text:
                continue
            else:
                fail(f"unparsed line in {path}: {text}")
    info(f"{label}: {len(found)} markers name a listed net" + "".join(f"\n  {item}" for item in found))
    return found


if not markers("before"):
    info("no marker names a listed net before the route")

# The nets' own guides are made again by the global router; every other net keeps its wires
# and has no guide, so the router leaves it as it is. A non-default rule is taken off for the
# route: a held wire of the clock trunk is otherwise read against the rails at the rule's
# spacing, which its own route keeps (the 104 markers of run 17's repair), and no net with
# the rule is routed here. The rules are put back before the database is written.
rules = {}
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        if net.getName() in names:
            fail(f"{net.getName()} has a non-default rule, which this stage does not route")
        rules[net.getName()] = net.getNonDefaultRule()
        net.setNonDefaultRule(None)
tcl("global_route -start_incremental")
for name in names:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
tcl("global_route -end_incremental")
guides = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in names:
        continue
    guides[net.getName()] = saved_guides(net)
    net.clearGuides()
info(f"{len(names)} nets to route: {' '.join(names)}")
tcl(f"detailed_route -output_drc {reports}/5_5_route_fix_drc.rpt -droute_end_iter 20 -verbose 1")
for name, saved in guides.items():
    restore_guides(block.findNet(name), saved)
for name, rule in rules.items():
    block.findNet(name).setNonDefaultRule(rule)
unrouted = [name for name in names if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} listed nets without wires after the route: {' '.join(unrouted)}")
left = markers("after")
if left:
    fail(f"{len(left)} markers still name a listed net after the route")

tcl(f"write_db {results}/5_5_route_fix.odb")
os.replace(f"{results}/5_5_route_fix.odb", f"{results}/5_route.odb")
info(f"routed again in {time.time() - started:.0f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
