import fnmatch
import json
import math
import os
import re
import resource
import sys
import time

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as eco
from messages import fail, info
from wires import cells_on, nets_over, rule_nets

REVISION = os.environ["ECO_REVISION"]
MAX_ADDED = int(os.environ["ECO_MAX_ADDED"])
MAX_MOVED = int(os.environ["ECO_MAX_MOVED"])
CHAIN_SPREAD = 0.05
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
# as the post-route repair's load splits (flow/lvcd/route_repair.py)
SLEW_BUFFER = "BUFx4_ASAP7_75t_L"

# scan_out is driven by the chains, which the synthesized netlist does not have
SCAN_OUTPUT = re.compile(r"^scan_out\[\d+\]$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage1\b")

started = time.time()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


tech = Tech()
design = Design(tech)


# a tcl error comes back as the result, so every command is caught
def tcl(command, check=True):
    status = design.evalTclString(f"catch {{{command}}} eco_message")
    message = design.evalTclString("set eco_message")
    if status != "0":
        if check:
            fail(f"{command}: {message}")
        info(f"{command.split()[0]} failed: {message}")
    return status == "0"


# libraries, start database and constraints
tcl("source $::env(SCRIPTS_DIR)/util.tcl")
tcl("source $::env(SCRIPTS_DIR)/read_liberty.tcl")
tcl(f"read_db {os.environ['ECO_START']}")
tcl(f"read_sdc {os.environ['ECO_START_SDC']}")
tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
db = design.getDb()
block = design.getBlock()
library = eco.Library(eco.library_paths())


def read_database():
    netlist = eco.Netlist("database", library)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        direction = "input" if bterm.getIoType() == "INPUT" else "output"
        netlist.add_port(bterm.getName(), direction, net.getName())
    for inst in block.getInsts():
        pins = {}
        directions = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            pins[mterm.getName()] = net.getName() if net else None
            directions[mterm.getName()] = "output" if mterm.getIoType() == "OUTPUT" else "input"
        if pins:
            netlist.add_cell(inst.getName(), inst.getMaster().getName(), pins, directions)
    return netlist


# what the revision needs beyond the database
revision = eco.read_json(os.environ["ECO_REVISION_JSON"], library)
removable = eco.read_json(os.environ["ECO_OLDER_JSON"], library).state_cells()


def functional_patch(database, work):
    equivalence = eco.Equivalence([database, revision], os.path.join(os.environ["OBJECTS_DIR"], work))
    patch = eco.Patch(database, revision, equivalence, removable)
    patch.changed = [s for s in patch.changed if not (s[0] is None and SCAN_OUTPUT.match(s[1]))]
    return equivalence, patch


# the start database must hold every register of the netlist below that the revision keeps
database = read_database()
database_state = database.state_cells()
revision_state = revision.state_cells()
missing = sorted(r for r in removable if r in revision_state and r not in database_state)
if missing:
    fail(f"the start database does not implement the netlist below: {len(missing)} of its registers "
         f"are missing, first {missing[0]}")

equivalence, patch = functional_patch(database, "equivalence")
summary = patch.summary()
info(f"functional patch: {summary['gates']} gates, {len(patch.added_registers)} registers added, "
     f"{len(patch.removed_registers)} removed, {len(patch.changed)} sinks changed, "
     f"{summary['inverted_cuts']} inverted cuts")

revision_loads = {}
for cell, pins in revision.cells.items():
    for pin, net in pins.items():
        if revision.directions[cell][pin] == "input":
            revision_loads.setdefault(net, []).append((cell, pin))


# geometry
def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver_location(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return center(iterm.getInst())
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            return (x, y)
    return None


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest(nets, point):
    best = None
    for net in nets:
        location = driver_location(net)
        if location is None:
            continue
        measure = distance(location, point) if point else 0
        if best is None or measure < best[0]:
            best = (measure, net)
    return best[1] if best else None


# connectivity edits, recording every net whose pins change
touched = set()
added = []
removed = []
net_count = [0]


def new_net():
    net_count[0] += 1
    net = odb.dbNet_create(block, f"eco_{REVISION}_net_{net_count[0]}")
    touched.add(net.getName())
    return net


def attach(iterm, net):
    old = iterm.getNet()
    if old is not None:
        if old.getName() == net.getName():
            return
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


def create(master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no cell {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create {name}")
    added.append(inst.getName())
    return inst


def scan_master(type_name):
    match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", type_name)
    if match is None:
        return type_name
    edge, drive, flavor = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{flavor}"


# fillers out, and the router told to follow the edits
fillers = [i for i in block.getInsts() if i.getMaster().getType() == "CORE_SPACER"]
if fillers:
    tcl("remove_fillers")
info(f"removed {len(fillers)} fillers")
tcl("source $::env(FASTROUTE_TCL)")
tcl("source $::env(PRE_GLOBAL_ROUTE_TCL)")
tcl("global_route -start_incremental")

# new state cells and gates
created = {}
produced = {}
for register in patch.added_registers:
    cell = revision_state[register]
    created[cell] = create(scan_master(revision.types[cell]), escaped(cell))
for index, cell in enumerate(patch.gates):
    created[cell] = create(revision.types[cell], f"eco_{REVISION}_{index}")
for cell, inst in created.items():
    for pin, net in revision.cells[cell].items():
        if revision.directions[cell][pin] == "output" and net is not None:
            db_net = new_net()
            attach(inst.findITerm(pin), db_net)
            produced[net] = db_net

# first positions, each new cell at the mean of what it connects to
core = block.getCoreArea()
fixed = {cell: [] for cell in created}
links = {cell: [] for cell in created}


def is_buffer(inst):
    cell_class = library.cells.get(inst.getMaster().getName())
    return cell_class is not None and not cell_class.state and cell_class.buffer


def root_location(net):
    names = patch.available.get(patch.cuts[net][0], [])
    for name in names:
        drivers = [i for i in block.findNet(name).getITerms() if i.isOutputSignal()]
        if drivers and not is_buffer(drivers[0].getInst()):
            return center(drivers[0].getInst())
    return driver_location(block.findNet(names[0])) if names else None


def forward_loads(net):
    found = []
    stack = [net]
    while stack:
        for cell, pin in revision_loads.get(stack.pop(), []):
            cell_class = revision.gate(cell)
            if cell_class is not None and cell_class.buffer:
                stack.append(revision.cells[cell][cell_class.outputs[0]])
            else:
                found.append(cell)
    return found


for cell in created:
    for pin, net in revision.cells[cell].items():
        if pin == "CLK" or net is None:
            continue
        source = revision.unbuffered(net)
        if revision.directions[cell][pin] == "input":
            if source in produced:
                links[cell].append(revision.driver[source][0])
            elif source in patch.cuts:
                location = root_location(source)
                if location:
                    fixed[cell].append(location)
        else:
            for load in forward_loads(net):
                if load in created:
                    links[cell].append(load)
                else:
                    register = eco.register_name(load)
                    if register in database_state:
                        fixed[cell].append(center(block.findInst(database_state[register])))



def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
position = {cell: mean(fixed[cell]) if fixed[cell] else middle for cell in created}
for _ in range(30):
    for cell in created:
        points = fixed[cell] + [position[c] for c in links[cell]]
        if points:
            position[cell] = mean(points)


# sources: a new net, a tie, or the nearest database net of the same function
ties = {}
inverters = {}


def unconnected_state_output(signal):
    for leaf, name in equivalence.leaves.items():
        if (name, 1) == signal and leaf[0] == "state":
            inst = block.findInst(database_state[leaf[1]])
            iterm = inst.findITerm(leaf[2])
            net = new_net()
            attach(iterm, net)
            patch.available[signal] = [net.getName()]
            return net
    fail(f"no database source for {signal}")


def source(net, point, restrict=None):
    net = revision.unbuffered(net)
    if net in produced:
        return produced[net]
    if net in eco.CONSTANTS:
        high = net == eco.CONSTANTS[1]
        tie = create(f"TIE{'HI' if high else 'LO'}x1_ASAP7_75t_R", f"eco_{REVISION}_tie_{len(ties)}")
        ties[tie.getName()] = tie
        tie.setLocation(int(point[0]), int(point[1]))
        db_net = new_net()
        attach(tie.findITerm("H" if high else "L"), db_net)
        return db_net
    signal, inverted = patch.cuts.get(net, (patch.signal(revision, net), False))
    names = patch.available.get(signal, [])
    nets = [block.findNet(n) for n in names]
    nets = [n for n in nets if n is not None]
    if restrict is not None:
        nets = [n for n in nets if restrict(n)]
    chosen = nearest(nets, point) if nets else None
    if chosen is None:
        if restrict is not None:
            fail(f"no database net of {signal} qualifies")
        chosen = unconnected_state_output(signal)
    if not inverted:
        return chosen
    if chosen.getName() not in inverters:
        inverter = create("INVx1_ASAP7_75t_R", f"eco_{REVISION}_inverter_{len(inverters)}")
        inverter.setLocation(int(point[0]), int(point[1]))
        attach(inverter.findITerm("A"), chosen)
        output = new_net()
        attach(inverter.findITerm("Y"), output)
        inverters[chosen.getName()] = (inverter, output)
    return inverters[chosen.getName()][1]


# gate and register inputs, clocks and scan pins later
for cell, inst in created.items():
    for pin, net in revision.cells[cell].items():
        if revision.directions[cell][pin] != "input" or pin == "CLK":
            continue
        attach(inst.findITerm(pin), source(net, position[cell]))

# changed sinks
revision_sinks = revision.sinks()
for register, pin in patch.changed:
    net = revision_sinks[(register, pin)]
    if register is None:
        port_net = block.findBTerm(pin).getNet()
        drivers = [i for i in port_net.getITerms() if i.isOutputSignal()]
        if not drivers:
            fail(f"output {pin} has no driver")
        driver = drivers[0]
        point = center(driver.getInst())
        if is_buffer(driver.getInst()):
            attach(driver.getInst().findITerm("A"), source(net, point))
        else:
            attach(driver, new_net())
            buffer = create("BUFx2_ASAP7_75t_R", f"eco_{REVISION}_port_{pin}")
            buffer.setLocation(int(point[0]), int(point[1]))
            attach(buffer.findITerm("A"), source(net, point))
            attach(buffer.findITerm("Y"), port_net)
        continue
    inst = block.findInst(database_state[register])
    attach(inst.findITerm(pin), source(net, center(inst)))


# scan chains: each scan pin's source traced back through buffers
def scan_pin(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master.startswith("SDF"):
        return inst.findITerm("SI")
    if name.startswith("scan_lockup_"):
        return inst.findITerm("D")
    if name.startswith("scan_out_buffer_"):
        return inst.findITerm("A")
    return None


def scan_source(iterm):
    net = iterm.getNet()
    while net is not None:
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            ports = net.getBTerms()
            return ("port", ports[0].getName()) if ports else None
        inst = drivers[0].getInst()
        if is_buffer(inst):
            net = inst.findITerm("A").getNet()
            continue
        return inst.getName()
    return None


def clock_root(net):
    while net is not None:
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            ports = net.getBTerms()
            return ports[0].getName() if ports else None
        inst = drivers[0].getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


successor = {}
for inst in block.getInsts():
    pin = scan_pin(inst)
    if pin is not None and pin.getNet() is not None:
        successor[scan_source(pin)] = inst.getName()
chains = []
for port in sorted((b.getName() for b in block.getBTerms() if b.getName().startswith("scan_in[")),
                   key=lambda n: int(n[8:-1])):
    chain = []
    element = successor.get(("port", port))
    while element is not None:
        chain.append(element)
        element = successor.get(element)
    chains.append(chain)
domains = {}
for chain in chains:
    for element in chain:
        inst = block.findInst(element)
        if inst.getMaster().getName().startswith("SDF"):
            domains[element] = clock_root(inst.findITerm("CLK").getNet())
lengths = [sum(1 for e in chain if e in domains) for chain in chains]
info(f"scan chains of {min(lengths)} to {max(lengths)} flops")

# removed registers leave their chain, then the logic without loads goes
for register in patch.removed_registers:
    inst = block.findInst(database_state[register])
    name = inst.getName()
    for index, chain in enumerate(chains):
        if name in chain:
            position_in_chain = chain.index(name)
            following = block.findInst(chain[position_in_chain + 1])
            attach(scan_pin(following), inst.findITerm("SI").getNet())
            chain.remove(name)
            lengths[index] -= 1
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
    removed.append(name)
    odb.dbInst_destroy(inst)


def sweep():
    queue = [n for n in touched]
    count = 0
    while queue:
        net = block.findNet(queue.pop())
        if net is None:
            continue
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if loads or net.getBTerms():
            continue
        for driver in [i for i in net.getITerms() if i.isOutputSignal()]:
            inst = driver.getInst()
            cell_class = library.cells.get(inst.getMaster().getName())
            if cell_class is None or cell_class.state:
                continue
            outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
            if any(o.getNet().getName() != net.getName() for o in outputs):
                continue
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    queue.append(iterm.getNet().getName())
                    touched.add(iterm.getNet().getName())
            removed.append(inst.getName())
            if inst.getName() in added:
                added.remove(inst.getName())
            odb.dbInst_destroy(inst)
            count += 1
        if not net.getITerms() and not net.getBTerms():
            touched.discard(net.getName())
            odb.dbNet_destroy(net)
    return count


info(f"swept {sweep()} cells without loads")
for name in list(touched):
    net = block.findNet(name)
    if net is None:
        continue
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    if not drivers and not net.getBTerms() and net.getITerms():
        fail(f"net {name} has loads and no driver after the patch")

# legal places for the new cells, with every other cell held
for cell, inst in created.items():
    x = min(max(int(position[cell][0]), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(position[cell][1]), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
new_names = set(added)
for name in new_names:
    block.findInst(name).setPlacementStatus("PLACED")

before = {}
for inst in block.getInsts():
    if inst.getName() not in new_names:
        before[inst.getName()] = (inst.getLocation(), inst.getOrient(), inst.getPlacementStatus())


def legalize(radius_um):
    free = set(new_names)
    if radius_um:
        reach = block.getDbUnitsPerMicron() * radius_um
        points = [center(block.findInst(n)) for n in new_names]
        for inst in block.getInsts():
            status = inst.getPlacementStatus()
            if status == "PLACED" and any(distance(center(inst), p) < reach for p in points):
                free.add(inst.getName())
    for inst in block.getInsts():
        if inst.getName() not in free and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
    tcl("set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) "
        "-right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)")
    placed = tcl("detailed_placement", check=False)
    if not placed:
        info(f"detailed placement with cells within {radius_um} um free failed")
    for name, (_, _, status) in before.items():
        block.findInst(name).setPlacementStatus(status)
    return placed


# Held wires at a cell of a touched net are opened with the touched nets, because the router
# cannot move them away from a new cell or a new pin access. Only the cells of nets that the
# patch or its repair touched count, not those of nets opened here: a second round over all of
# them opened 27,024 nets for stepping B on run 17's final route.
crossed = set()


def open_crossing():
    touched.update(rule_nets(block))
    seeds = touched - crossed
    crossing = nets_over(block, cells_on(block, seeds)) - touched
    info(f"{len(crossing)} held nets pass over the cells of the {len(seeds)} touched nets and are opened")
    touched.update(crossing)
    crossed.update(crossing)


def moved_cells():
    found = []
    for name, (location, orient, _) in before.items():
        inst = block.findInst(name)
        if inst is not None and (inst.getLocation() != location or inst.getOrient() != orient):
            found.append(name)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    touched.add(iterm.getNet().getName())
    return found


for radius in (0, 5, 10, 20):
    if legalize(radius):
        break
else:
    fail("no legal place for the new cells")
tcl("check_placement")
moved = moved_cells()


# clock pins on the nearest leaf net of their own tree
def drives_clock_pins(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK":
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("SDF", "DFF")):
                return True
    return False


def drives_pin(pin_name):
    return lambda net: any(i.getMTerm().getName() == pin_name for i in net.getITerms() if i.isInputSignal())


for cell, inst in created.items():
    point = center(inst)
    if "CLK" in revision.cells[cell]:
        attach(inst.findITerm("CLK"), source(revision.cells[cell]["CLK"], point, drives_clock_pins))
    if inst.findITerm("SE") is not None and "SE" not in revision.cells[cell]:
        enable_net = revision.input_ports["scan_en"]
        attach(inst.findITerm("SE"), source(enable_net, point, drives_pin("SE")))

# new flops into the nearest chain link of their own clock domain, preferring links whose
# flops share the new flop's leaf net, which keeps the skew on the shift path small
watched = []
for cell, inst in created.items():
    if not inst.getMaster().getName().startswith("SDF") or "SI" in revision.cells[cell]:
        continue
    point = center(inst)
    leaf = inst.findITerm("CLK").getNet().getName()
    domain = clock_root(inst.findITerm("CLK").getNet())
    limit = min(lengths) * (1 + CHAIN_SPREAD)
    choices = []
    for index, chain in enumerate(chains):
        if lengths[index] + 1 > limit:
            continue
        for place, element in enumerate(chain[:-1]):
            if domains.get(element) != domain:
                continue
            following = chain[place + 1]
            if SYNCHRONIZER_FIRST_STAGE.search(inst.getName()) and following.startswith("scan_out_buffer_"):
                continue
            previous = block.findInst(element)
            others = sum(1 for i in (previous, block.findInst(following))
                         if i.findITerm("CLK") is None or i.findITerm("CLK").getNet().getName() != leaf)
            choices.append((others, distance(center(previous), point), index, place))
    if not choices:
        fail(f"no scan chain link in the {domain} domain for {inst.getName()}")
    _, _, index, place = min(choices)
    following = block.findInst(chains[index][place + 1])
    attach(inst.findITerm("SI"), scan_pin(following).getNet())
    attach(scan_pin(following), inst.findITerm("QN").getNet())
    watched.append((following.getName(), scan_pin(following).getMTerm().getName()))
    chains[index].insert(place + 1, inst.getName())
    domains[inst.getName()] = domain
    lengths[index] += 1
    info(f"{inst.getName()} on the {domain} tree, chain {index} after {chains[index][place]}")
if max(lengths) > min(lengths) * (1 + CHAIN_SPREAD):
    fail(f"scan chains of {min(lengths)} to {max(lengths)} flops differ by more than {CHAIN_SPREAD:.0%}")

# limits
info(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}")
if len(added) > MAX_ADDED:
    fail(f"{len(added)} cells added, more than {MAX_ADDED}")
if len(moved) > MAX_MOVED:
    fail(f"{len(moved)} cells moved, more than {MAX_MOVED}")

# routes of the touched nets
open_crossing()
destroyed = 0
for name in touched:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
info(f"{len(touched)} nets touched, {destroyed} detailed routes removed")
tcl("global_route -end_incremental")
global_route_seconds = time.time() - started


# timing at the changed sinks, the inputs of new flops and the scan inputs behind them
for register, pin in patch.changed:
    if register is not None:
        watched.append((database_state[register], pin))
for inst in created.values():
    if inst.getMaster().getName().startswith("SDF"):
        watched += [(inst.getName(), "D"), (inst.getName(), "SI")]


def endpoints():
    return [block.findInst(name).findITerm(pin) for name, pin in watched]


def pin_name(iterm):
    return f"{iterm.getInst().getName().replace(chr(92), '')}/{iterm.getMTerm().getName()}"


timing = Timing(design)


def measure():
    tcl("estimate_parasitics -global_routing")
    pins = endpoints()
    slacks = {}
    for pin in pins:
        slacks[pin_name(pin)] = (
            min(timing.getPinSlack(pin, timing.Rise, timing.Max), timing.getPinSlack(pin, timing.Fall, timing.Max)),
            min(timing.getPinSlack(pin, timing.Rise, timing.Min), timing.getPinSlack(pin, timing.Fall, timing.Min)))
    setup = min((s for s, _ in slacks.values()), default=math.inf)
    hold = min((h for _, h in slacks.values()), default=math.inf)
    return slacks, setup, hold


def reroute(work):
    names_before = set(i.getName() for i in block.getInsts())
    tcl("global_route -start_incremental")
    work()
    fresh = [i.getName() for i in block.getInsts() if i.getName() not in names_before]
    added.extend(fresh)
    new_names.update(fresh)
    for name in fresh:
        for iterm in block.findInst(name).getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                touched.add(iterm.getNet().getName())
    if not legalize(0):
        fail("no legal place for the repair buffers")
    open_crossing()
    for name in touched:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental")
    return fresh


tcl("set_propagated_clock [all_clocks]")
slacks, setup, hold = measure()
info(f"new paths at {len(slacks)} endpoints: setup {setup * 1e12:.1f} ps, hold {hold * 1e12:.1f} ps")
for index in (0, 1):
    for name, times in sorted(slacks.items(), key=lambda item: item[1][index])[:3]:
        info(f"{('setup', 'hold')[index]} {times[index] * 1e12:.1f} ps at {name}")
repaired = []


# Slew and capacitance: the synthesized netlist has no buffers, so a new cell can drive a
# long net (stepping B on run 20: three NOR2x1 with six crossbar loads each, spread over 70
# to 100 um, left 18 slew violations after the route and setup -90.3 ps). Each net that a
# new cell drives and that is over a limit at global-route parasitics takes a buffer between
# its driver and the centre of its loads, which then drives all of them, in up to three
# rounds. The resizer's repair_design can't be held to these nets: its buffers reconnect
# held cells (ODB-0370).
def over_limits():
    tcl("with_output_to_variable eco_checks {report_check_types -max_slew -max_capacitance -violators}")
    nets = {}
    others = 0
    for line in design.evalTclString("set eco_checks").splitlines():
        if "VIOLATED" not in line:
            continue
        match = re.match(r"^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)", line)
        if match is None:
            fail(f"unparsed line of report_check_types: {line}")
        if "/" not in match.group(1):
            info(f"port {match.group(1)} is over a slew or capacitance limit")
            continue
        inst_name, pin = match.group(1).rsplit("/", 1)
        inst = block.findInst(escaped(inst_name)) or block.findInst(inst_name)
        iterm = inst.findITerm(pin) if inst is not None else None
        if iterm is None or iterm.getNet() is None:
            fail(f"no pin {match.group(1)} in the database")
        net = iterm.getNet()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if drivers and drivers[0].getInst().getName() in new_names:
            nets[net.getName()] = net
        else:
            others += 1
    if others:
        info(f"{others} pins over a slew or capacitance limit at global-route parasitics on nets that no new cell drives")
    return nets


# Where a buffer for each such net would take the patch past the bound, every driver that has
# a stronger size of its own kind and threshold voltage takes the first one of at least twice
# its drive (or the strongest) instead, which adds no cell, and a later round can step it up
# again. The flag revision's patch on run 23's stepping B had 197 cells and 8 nets over a
# limit.
DRIVE = re.compile(r"^([A-Za-z0-9]+?)x(p?\d+(?:p\d+)?)(f?)_(ASAP7_75t_\w+)$")
DONT_USE = os.environ.get("DONT_USE_CELLS", "").split()


def drive_strength(text):
    return float(text.replace("p", "."))


def stronger_master(inst):
    master = inst.getMaster()
    match = DRIVE.match(master.getName())
    if match is None:
        return None
    kind, strength, _, flavour = match.groups()
    pins = sorted(term.getName() for term in master.getMTerms())
    candidates = []
    for library in design.getDb().getLibs():
        for other in library.getMasters():
            found = DRIVE.match(other.getName())
            if found is None or found.group(1) != kind or found.group(4) != flavour:
                continue
            if any(fnmatch.fnmatchcase(other.getName(), pattern) for pattern in DONT_USE) and \
                    not any(fnmatch.fnmatchcase(master.getName(), pattern) for pattern in DONT_USE):
                continue
            if sorted(term.getName() for term in other.getMTerms()) != pins:
                continue
            if drive_strength(found.group(2)) > drive_strength(strength):
                candidates.append((drive_strength(found.group(2)), other.getName(), other))
    if not candidates:
        return None
    candidates.sort()
    doubled = [master for drive, _, master in candidates if drive >= 2 * drive_strength(strength)]
    return doubled[0] if doubled else candidates[-1][2]


slow_nets = over_limits()
for attempt in range(3):
    if not slow_nets:
        break
    info(f"slew round {attempt}: {len(slow_nets)} nets of new cells over a slew or capacitance limit: "
         f"{', '.join(sorted(slow_nets)[:6])}")
    sizes = {}
    if len(added) + len(slow_nets) > MAX_ADDED:
        for name, net in slow_nets.items():
            driver = [i for i in net.getITerms() if i.isOutputSignal()][0].getInst()
            master = stronger_master(driver)
            if master is not None:
                sizes[name] = (driver, master)
    to_buffer = {name: net for name, net in slow_nets.items() if name not in sizes}
    if len(added) + len(to_buffer) > MAX_ADDED:
        fail(f"{len(to_buffer)} slew buffers would take the patch past {MAX_ADDED} cells added")

    def insert_slew_buffers():
        micron = block.getDbUnitsPerMicron()
        for driver, master in sizes.values():
            info(f"{driver.getName()}: {driver.getMaster().getName()} -> {master.getName()}")
            tcl(f"replace_cell [get_cells {{{driver.getName()}}}] [lindex [get_lib_cells {master.getName()}] 0]")
            for iterm in driver.getITerms():
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                    touched.add(iterm.getNet().getName())
        for net in to_buffer.values():
            loads = [i for i in net.getITerms() if i.isInputSignal()]
            driver = [i for i in net.getITerms() if i.isOutputSignal()][0]
            middle = mean([center(i.getInst()) for i in loads])
            x, y = mean([middle, center(driver.getInst())])
            name = f"eco_{REVISION}_slew_{net_count[0]}"
            net_count[0] += 1
            pins = " ".join(f"[sta::find_pin {{{pin_name(i)}}}]" for i in loads)
            touched.add(net.getName())
            tcl(f"insert_buffer -buffer_cell {SLEW_BUFFER} -load_pins [list {pins}] "
                f"-location {{{x / micron:.3f} {y / micron:.3f}}} -buffer_name {name} -net_name {name}_net")
    repaired += reroute(insert_slew_buffers)
    slacks, setup, hold = measure()
    slow_nets = over_limits()
    info(f"after slew round {attempt}: {len(sizes)} drivers sized up, {len(repaired)} repair cells, setup {setup * 1e12:.1f} ps, "
         f"hold {hold * 1e12:.1f} ps, {len(slow_nets)} nets of new cells over a limit")
if slow_nets:
    fail(f"{len(slow_nets)} nets of new cells are still over a slew or capacitance limit")

# setup: the resizer may only size and swap the cells of the patch, because its buffering
# moves stop on a held cell among the loads (ODB-0370)
if setup < 0:
    def repair_setup():
        for inst in block.getInsts():
            if inst.getName() not in new_names:
                inst.setDoNotTouch(True)
        tcl("repair_timing -setup -sequence sizeup,swap -max_passes 10", check=False)
        for inst in block.getInsts():
            inst.setDoNotTouch(False)
    repaired += reroute(repair_setup)
    slacks, setup, hold = measure()

# hold: a buffer in front of each late endpoint per round, within the cell budget. The
# resizer's hold repair cannot be held to the new paths, so this is done by hand.
margin = float(os.environ["HOLD_SLACK_MARGIN"]) * 1e-12
for attempt in range(6):
    late = sorted((early, name) for name, (_, early) in slacks.items() if early < margin)
    room = MAX_ADDED - len(added)
    if not late or room <= 0:
        break

    def insert_hold_buffers():
        micron = block.getDbUnitsPerMicron()
        for _, name in late[:room]:
            inst_name, pin = name.rsplit("/", 1)
            iterm = block.findInst(escaped(inst_name)).findITerm(pin)
            touched.add(iterm.getNet().getName())
            x, y = center(iterm.getInst())
            buffer_name = f"eco_{REVISION}_hold_{net_count[0]}"
            net_count[0] += 1
            tcl(f"insert_buffer -buffer_cell {HOLD_BUFFER} -load_pins [sta::find_pin {{{name}}}] "
                f"-location {{{x / micron:.3f} {y / micron:.3f}}} -buffer_name {buffer_name} "
                f"-net_name {buffer_name}_net")
    repaired += reroute(insert_hold_buffers)
    slacks, setup, hold = measure()
    info(f"hold round {attempt}: {len(repaired)} repair cells, setup {setup * 1e12:.1f} ps, "
         f"hold {hold * 1e12:.1f} ps")

moved = moved_cells()
if repaired:
    info(f"after repair with {len(repaired)} cells: setup {setup * 1e12:.1f} ps, hold {hold * 1e12:.1f} ps")
if len(added) > MAX_ADDED or len(moved) > MAX_MOVED:
    fail(f"{len(added)} cells added and {len(moved)} moved with the repair, more than {MAX_ADDED} or {MAX_MOVED}")
if setup < 0 or hold < 0:
    info(f"new paths still miss: setup {setup * 1e12:.1f} ps, hold {hold * 1e12:.1f} ps")

# the patched database must now match the revision at every sink
_, left = functional_patch(read_database(), "check")
if left.changed or left.gates or left.added_registers or left.removed_registers:
    fail(f"the patched database still differs from the revision: {len(left.changed)} sinks, "
         f"{len(left.gates)} gates, {len(left.added_registers)} registers missing, "
         f"{len(left.removed_registers)} registers left")
info("the patched database matches the revision at every sink")

tcl("global_connect")
results = os.environ["RESULTS_DIR"]
tcl(f"write_db {results}/5_1_grt.odb")
tcl(f"write_sdc -no_timestamp {results}/5_1_grt.sdc")

report = {
    "revision": REVISION,
    "start": os.environ["ECO_START"],
    "cells_added": len(added),
    "cells_removed": len(removed),
    "cells_moved": len(moved),
    "gates": len(patch.gates),
    "registers_added": patch.added_registers,
    "registers_removed": patch.removed_registers,
    "inverters": len(inverters),
    "ties": len(ties),
    "repair_cells": len(repaired),
    "sinks_changed": [f"{r or 'port'}/{p}" for r, p in patch.changed],
    "nets_touched": len(touched),
    "routes_removed": destroyed,
    "fillers_removed": len(fillers),
    "chain_lengths": lengths,
    "setup_ps": round(setup * 1e12, 1) if math.isfinite(setup) else None,
    "hold_ps": round(hold * 1e12, 1) if math.isfinite(hold) else None,
    "seconds_to_global_route": round(global_route_seconds),
    "seconds": round(time.time() - started),
    "peak_memory_mb": resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024,
}
with open(os.path.join(os.environ["REPORTS_DIR"], "eco_patch.json"), "w") as output:
    json.dump(report, output, indent=1)
info(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, "
     f"{time.time() - started:.0f} s, {report['peak_memory_mb']} MB")
