import os
import pickle
import re
import resource
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from markers import read_markers
from messages import fail, info
from wires import restore_guides, saved_guides

started = time.time()

# Where the router ends a round with markers, every held net with a wire or via within this
# margin of a marker is opened too, and the router runs again on those nets alone, with the
# nets routed before held. Stepping B's route on run 20 kept 420 markers in one box of 15 by
# 17 um from its second iteration to its 64th, with the wires around them held. Each round
# runs in a process of its own, since the router keeps the design that it read first.
ROUNDS = 3
ITERATIONS = 24
MARGIN_UM = 1.0

# The router can stop with DRT-1231 on a pin of a held net whose wire leaves the pin no access
# point next to a new cell (stepping B on run 22: a scan enable pin of a flop in the row below
# a patch NOR2, in the second iteration, 50 minutes in). Held nets with a pin on a cell within
# this distance of a new cell are opened before the first round, and a pin that still stops
# the router has its net opened and the round run again, at most three times.
NEIGHBOUR_UM = 0.3
ATTEMPTS = 3
ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")

tech = Tech()
design = Design(tech)
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
objects = os.environ["OBJECTS_DIR"]
round_number = int(os.environ.get("ECO_ROUTE_ROUND", "0"))
attempt = int(os.environ.get("ECO_ROUTE_ATTEMPT", "0"))
resumed = round_number > 0 or attempt > 0
round_db = f"{results}/5_2_route_round.odb"
round_state = f"{objects}/5_2_route_round.pickle"
design.evalTclString(f"read_db {round_db}" if resumed else f"read_db {results}/5_1_grt.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


# saved guides with their layers by name, so that they outlive the process
def portable(saved):
    return [(layer.getName(), via_layer.getName() if via_layer else None, *rest)
            for layer, via_layer, *rest in saved]


def from_portable(saved):
    layers = design.getDb().getTech()
    return [(layers.findLayer(layer), layers.findLayer(via_layer) if via_layer else None, *rest)
            for layer, via_layer, *rest in saved]


# markers of a report of the router: (type, sources, box in database units)
def markers_in(path):
    if not os.path.exists(path):
        fail(f"the router wrote no {path}")
    return [(kind, sources, tuple(int(round(value * micron)) for value in box))
            for kind, sources, _, *box in read_markers(path)]


# names of the nets, among those given, with a wire or via that meets one of the boxes
def nets_at(names, boxes):
    bin_size = 5 * micron
    bins = {}
    for box in boxes:
        for column in range(box[0] // bin_size, box[2] // bin_size + 1):
            for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                bins.setdefault((column, row), []).append(box)
    found = set()
    for name in names:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path) and name not in found:
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                shape = piece.shape
                near = [box for column in range(shape.xMin() // bin_size, shape.xMax() // bin_size + 1)
                        for row in range(shape.yMin() // bin_size, shape.yMax() // bin_size + 1)
                        for box in bins.get((column, row), ())]
                if any(shape.xMin() <= x1 and shape.xMax() >= x0 and shape.yMin() <= y1 and shape.yMax() >= y0
                       for x0, y0, x1, y1 in near):
                    found.add(name)
                    break
    return found


# held signal nets with a pin on a cell next to one of the revision's new cells
def nets_beside_new_cells(held_names):
    prefix = f"eco_{os.environ.get('ECO_REVISION', '')}_"
    reach = int(NEIGHBOUR_UM * micron)
    new_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getName().startswith(prefix)]
    bin_size = 5 * micron
    bins = {}
    for box in new_boxes:
        grown = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
        for column in range(grown[0] // bin_size, grown[2] // bin_size + 1):
            for row in range(grown[1] // bin_size, grown[3] // bin_size + 1):
                bins.setdefault((column, row), []).append(grown)
    found = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        near = [grown for column in range(box.xMin() // bin_size, box.xMax() // bin_size + 1)
                for row in range(box.yMin() // bin_size, box.yMax() // bin_size + 1)
                for grown in bins.get((column, row), ())]
        if not any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0
                   for x0, y0, x1, y1 in near):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() == "SIGNAL" and net.getName() in held_names:
                found.add(net.getName())
    return len(new_boxes), found


# a held net taken back into the route: its guides restored and its wire removed
def open_net(name):
    net = block.findNet(name)
    restore_guides(net, held.pop(name))
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())


# this process's state for the next one, which reads the saved database
def hand_over(next_round, next_attempt):
    design.evalTclString(f"write_db {round_db}")
    with open(round_state, "wb") as state:
        pickle.dump({"held": {name: portable(guides) for name, guides in held.items()},
                     "lengths": lengths, "routing": routing, "opened": opened}, state)
    info(f"round {round_number}: {time.time() - started:.0f} s, "
         f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
    sys.stdout.flush()
    os.environ["ECO_ROUTE_ROUND"] = str(next_round)
    os.environ["ECO_ROUTE_ATTEMPT"] = str(next_attempt)
    executable = os.environ["OPENROAD_EXE"]
    os.execv(executable, [executable, "-exit", "-no_init", "-threads", os.environ["NUM_CORES"], "-no_splash",
                          "-python", os.path.abspath(__file__)])


# The router routes every net that has a guide, and would rip up and route the whole block
# again. Only the nets whose wires the patch removed keep their guides for it, so every
# other wire stays as it is. The guides of the held nets are put back afterwards, since the
# next revision's incremental global route starts from them.
if not resumed:
    held = {}
    lengths = {}
    routing = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        guides = list(net.getGuides())
        if net.getWire() is None:
            if guides:
                routing.add(net.getName())
            continue
        wire = net.getWire()
        lengths[net.getName()] = (wire.getLength(), wire.length())
        held[net.getName()] = saved_guides(net)
        net.clearGuides()
    opened = set()
    info(f"{len(routing)} nets to route, {len(held)} routed nets held")
    if not routing:
        fail("no net to route: the patch left no net without its wires")
    new_cells, beside = nets_beside_new_cells(set(held))
    for name in beside:
        open_net(name)
    routing |= beside
    opened |= beside
    info(f"{len(beside)} held nets with a pin on a cell within {NEIGHBOUR_UM} um of the {new_cells} new cells are opened")
else:
    with open(round_state, "rb") as state:
        saved = pickle.load(state)
    held = {name: from_portable(guides) for name, guides in saved["held"].items()}
    lengths, routing, opened = saved["lengths"], saved["routing"], saved["opened"]
    info(f"round {round_number}, attempt {attempt}: {len(routing)} nets to route, {len(held)} routed nets held")

design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
report = f"{reports}/5_route_drc.rpt"
design.evalTclString("utl::teeStringBegin")
status = design.evalTclString(
    f"catch {{detailed_route -output_drc {report} -output_maze {results}/maze.log "
    f"-drc_report_iter_step 1 -droute_end_iter {ITERATIONS} -verbose 1}} route_message")
output = design.evalTclString("utl::teeStringEnd")
if status != "0":
    pins = ACCESS.findall(output)
    if not pins or attempt + 1 >= ATTEMPTS:
        fail(f"detailed_route: {design.evalTclString('set route_message')}")
    for pin in pins:
        inst_name, _, mterm = pin.rpartition("/")
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(mterm) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() not in held:
            fail(f"detailed_route stopped on pin {pin}, whose net cannot be opened")
        name = iterm.getNet().getName()
        open_net(name)
        routing.add(name)
        opened.add(name)
        info(f"round {round_number}, attempt {attempt} stopped with DRT-1231 at {pin}: net {name} is opened")
    hand_over(round_number, attempt + 1)
markers = markers_in(report)
info(f"round {round_number}: {len(markers)} markers after routing {len(routing)} nets")

if markers and round_number < ROUNDS - 1:
    # the nets just routed are held from now on, unless they are at a marker
    for name in routing:
        net = block.findNet(name)
        if net.getWire() is not None:
            held[name] = saved_guides(net)
            net.clearGuides()
    margin = int(MARGIN_UM * micron)
    boxes = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for _, _, (x0, y0, x1, y1) in markers]
    named = {source for _, sources, _ in markers for source in sources if block.findNet(source) is not None}
    routing = (nets_at(list(held), boxes) | named) & set(held)
    if not routing:
        fail(f"{len(markers)} markers and no net at them to route again")
    for name in routing:
        open_net(name)
    opened |= routing & set(lengths)
    info(f"{len(routing)} nets at the markers are opened for round {round_number + 1}, "
         f"{len(routing & set(lengths))} of them held until now")
    hand_over(round_number + 1, 0)

# every net routed, and the held nets counted where the router changed their wires
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getITermCount() + net.getBTermCount() > 1 and net.getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets without wires after the route, {unrouted[:5]}")
changed = 0
for name, guides in held.items():
    net = block.findNet(name)
    wire = net.getWire()
    if name in lengths and name not in opened:
        changed += (wire.getLength(), wire.length()) != lengths[name]
    restore_guides(net, guides)

info(f"{changed} of {len(lengths) - len(opened)} held nets rerouted by the router, "
     f"{len(opened)} opened at markers, {len(markers)} markers left")

design.evalTclString(f"check_antennas -report_file {reports}/drt_antennas.log")
design.evalTclString(f"write_db {results}/5_2_route.odb")
info(f"{time.time() - started:.0f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
