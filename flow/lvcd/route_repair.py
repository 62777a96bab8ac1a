import os
import re
import resource
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from messages import fail, info
from wires import cells_on, nets_over, restore_guides, rule_nets, saved_guides

started = time.time()
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} repair_message")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set repair_message')}")
    return design.evalTclString("set repair_message")


tcl("set_thread_count $::env(NUM_CORES)")
tcl("source $::env(SCRIPTS_DIR)/util.tcl")
tcl("source $::env(SCRIPTS_DIR)/read_liberty.tcl")
tcl(f"read_db {results}/5_3_fillcell.odb")
tcl(f"read_sdc {results}/5_1_grt.sdc")
tcl("source $::env(PLATFORM_DIR)/setRC.tcl")
tcl("set_propagated_clock [all_clocks]")
db = design.getDb()
block = design.getBlock()


def find_inst(name):
    # the timer's names drop the escapes that the database keeps before brackets
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


# changes chosen by the threshold-voltage stage on the extracted route
swaps = []
split = []
holds = []
hold_floor = None
with open(f"{results}/5_4_changes.txt") as changes:
    for line in changes:
        words = line.split()
        if len(words) == 2 and words[0] == "hold_floor":
            hold_floor = float(words[1])
        elif (len(words) == 4 and words[0] == "hold" and find_inst(words[1]) is not None
              and find_inst(words[1]).findITerm(words[2]) is not None and words[3].isdigit()):
            holds.append((find_inst(words[1]).findITerm(words[2]), int(words[3])))
        elif len(words) == 2 and words[0] == "split" and find_inst(words[1]) is not None:
            split.append(find_inst(words[1]))
        elif len(words) == 3 and words[0] == "swap" and find_inst(words[1]) and db.findMaster(words[2]):
            swaps.append((find_inst(words[1]), db.findMaster(words[2])))
        else:
            fail(f"unparsed line in 5_4_changes.txt: {line.strip()}")

# the resizer's threshold-voltage moves can pick a variant of another width (BUFx5_ASAP7_75t_R
# to BUFx6f_ASAP7_75t_L), so such a cell is legalized with the new buffers
resized = [inst for inst, master in swaps
           if (master.getWidth(), master.getHeight()) != (inst.getMaster().getWidth(), inst.getMaster().getHeight())]
if not (split or holds or resized) or hold_floor is None:
    fail("no driver to split, no hold pin, no resized cell or no hold floor in 5_4_changes.txt")


def center(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# loads in groups by place, a few rounds of k-means from seeds spread along x
def groups_of(loads, count):
    points = sorted(loads, key=lambda iterm: center(iterm))
    seeds = [center(points[(2 * i + 1) * len(points) // (2 * count)]) for i in range(count)]
    for _ in range(20):
        groups = [[] for _ in seeds]
        for iterm in points:
            x, y = center(iterm)
            nearest = min(range(count), key=lambda i: abs(x - seeds[i][0]) + abs(y - seeds[i][1]))
            groups[nearest].append(iterm)
        groups = [group for group in groups if group]
        seeds = [(sum(center(i)[0] for i in group) // len(group), sum(center(i)[1] for i in group) // len(group))
                 for group in groups]
        count = len(seeds)
    return list(zip(groups, seeds))


# A revision's database holds the base's new buffers, so a name is numbered on from the
# highest number that the block has, prefix N suffix, or from 0 in a block without one.
def next_number(prefix, suffix):
    numbers = [-1]
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith(prefix) and name.endswith(suffix):
            middle = name[len(prefix):len(name) - len(suffix)]
            if middle.isdigit():
                numbers.append(int(middle))
    return max(numbers) + 1


# a new buffer and the net that it drives, named NAME and NAME_net
def new_buffer(master, name):
    if block.findInst(name) is not None or block.findNet(f"{name}_net") is not None:
        fail(f"the block already has a cell {name} or a net {name}_net")
    buffer = odb.dbInst_create(block, master, name)
    branch = odb.dbNet_create(block, f"{name}_net")
    if buffer is None or branch is None:
        fail(f"the database did not create {name} or {name}_net")
    return buffer, branch


# Each driver keeps its net and drives one new buffer for each group of its loads. The new
# buffers are legalized with every other cell held, and the global router gives guides to
# the nets that it opens.
LOADS_PER_BUFFER = 16
buffer_master = db.findMaster("BUFx4_ASAP7_75t_L")
tcl("global_route -start_incremental")
tcl("remove_fillers")
for inst, master in swaps:
    inst.swapMaster(master)
created = []
for driver in split:
    output = [iterm for iterm in driver.getITerms() if iterm.isOutputSignal()][0]
    net = output.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    count = -(-len(loads) // LOADS_PER_BUFFER)
    first = next_number(f"eco_slew_{driver.getName()}_", "")
    for index, (group, (x, y)) in enumerate(groups_of(loads, count), first):
        name = f"eco_slew_{driver.getName()}_{index}"
        buffer, branch = new_buffer(buffer_master, name)
        width = buffer_master.getWidth()
        buffer.setLocation(x - width // 2, y)
        buffer.setPlacementStatus("PLACED")
        for iterm in group:
            iterm.disconnect()
            iterm.connect(branch)
        [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()][0].connect(net)
        [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()][0].connect(branch)
        created.append(buffer)
        info(f"{name} drives {len(group)} of the {len(loads)} loads of {net.getName()}")

# Each hold pin takes a chain of delay buffers ahead of it, at its own cell, or at its
# driver where the pin is a macro's, so that the buffers stay outside the macro.
hold_master = db.findMaster("BUFx2_ASAP7_75t_R")
for number, (load, count) in enumerate(holds, next_number("eco_hold_", "_0")):
    net = load.getNet()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    driver = net.getFirstOutput()
    at = load.getInst() if not load.getInst().getMaster().isBlock() or driver is None else driver.getInst()
    x, y = center(load) if at is load.getInst() else center(driver)
    # endpoint names carry brackets and dollar signs, so the buffers are numbered
    name = f"eco_hold_{number}"
    load.disconnect()
    for index in range(count):
        buffer, branch = new_buffer(hold_master, f"{name}_{index}")
        buffer.setLocation(x - hold_master.getWidth() // 2, y)
        buffer.setPlacementStatus("PLACED")
        [iterm for iterm in buffer.getITerms() if iterm.isInputSignal()][0].connect(net)
        [iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()][0].connect(branch)
        net = branch
        created.append(buffer)
    load.connect(net)
    info(f"{name}: {count} delay buffers ahead of {load.getInst().getName()}/{load.getMTerm().getName()}")
tcl("global_connect")
for inst in resized:
    info(f"{inst.getName()} takes {inst.getMaster().getName()} of another width and is legalized again")
created_names = {inst.getName() for inst in created + resized}
held = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED"
        and inst.getName() not in created_names]
for inst in held:
    inst.setPlacementStatus("FIRM")
tcl("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")

# Held wires at any cell of a net to be routed are opened too, because the router cannot
# move them away from a new buffer or a new pin access.
# A swap to a variant of the same footprint keeps every pin shape where it was, so its nets
# keep their wires (run 19 wrote 19 such swaps with no new route and no marker at sign-off).
rerouted = {iterm.getNet().getName() for inst in created + resized
            for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()}
rerouted |= rule_nets(block)
crossing = nets_over(block, cells_on(block, rerouted)) - rerouted
for name in sorted(crossing | rerouted):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
info(f"{len(crossing)} held nets pass over the cells of the {len(rerouted)} nets to be routed and are opened")
tcl("global_route -end_incremental")

# Only the opened nets keep their guides for the router, so every other wire stays as it
# is (as in the revisions' route). Their guides are put back afterwards.
guides = {}
opened = []
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getWire() is None:
        if len(net.getGuides()) > 0:
            opened.append(net.getName())
        continue
    guides[net.getName()] = saved_guides(net)
    net.clearGuides()
info(f"{len(swaps)} threshold voltage swaps, {len(created)} new buffers ({sum(c for _, c in holds)} for hold), "
     f"{len(opened)} nets to route")
# The router can stop with DRT-1231 on a pin of a net that it was not asked to route, whose
# held wire leaves the pin no access point (run 20: a scan enable pin in lane 3, ten minutes
# in). That pin's net is then opened with its guides, and the route runs again, at most
# three times.
ACCESS = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")
for attempt in range(1, 4):
    design.evalTclString("utl::teeStringBegin")
    status = design.evalTclString(
        f"catch {{detailed_route -output_drc {reports}/5_4_route_repair_drc.rpt -drc_report_iter_step 1 "
        f"-droute_end_iter 64 -verbose 1}} repair_message")
    output = design.evalTclString("utl::teeStringEnd")
    if status == "0":
        break
    pins = ACCESS.findall(output)
    if not pins or attempt == 3:
        fail(f"detailed_route: {design.evalTclString('set repair_message')}")
    for pin in pins:
        inst_name, _, mterm = pin.rpartition("/")
        inst = find_inst(inst_name)
        iterm = inst.findITerm(mterm) if inst is not None else None
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() not in guides:
            fail(f"detailed_route stopped on pin {pin}, whose net cannot be opened")
        net = iterm.getNet()
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        restore_guides(net, guides.pop(net.getName()))
        info(f"route attempt {attempt} stopped with DRT-1231 at {pin}: net {net.getName()} is opened")
for name, saved in guides.items():
    restore_guides(block.findNet(name), saved)

# the route is kept ahead of the checks, which can stop the stage after an hour of routing
tcl(f"write_db {results}/5_4_route_repair_routed.odb")
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getITermCount() + net.getBTermCount() > 1 and net.getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets without wires after the route, {unrouted[:5]}")

tcl("filler_placement $::env(FILL_CELLS)")
tcl("check_placement")
tcl(f"check_antennas -report_file {reports}/5_4_route_repair_antennas.log")
tcl(f"write_db {results}/5_4_route_repair.odb")

# timing on the extracted route, as in the final report
tcl("define_process_corner -ext_model_index 0 X")
tcl("extract_parasitics -ext_model_file $::env(RCX_RULES)")
tcl("write_spef $::env(OBJECTS_DIR)/5_4_route_repair.spef")
tcl("read_spef $::env(OBJECTS_DIR)/5_4_route_repair.spef")
setup = float(tcl("sta::time_sta_ui [sta::worst_slack_cmd max]"))
hold = float(tcl("sta::time_sta_ui [sta::worst_slack_cmd min]"))
slew = int(tcl("sta::max_slew_violation_count"))
capacitance = int(tcl("sta::max_capacitance_violation_count"))
info(f"after the repair: setup {setup:.1f} ps, hold {hold:.1f} ps, {slew} slew and {capacitance} capacitance "
     f"violations, {time.time() - started:.0f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
if setup < 0 or hold < hold_floor or slew or capacitance:
    fail("the repaired route still misses")
os.replace(f"{results}/5_4_route_repair.odb", f"{results}/5_route.odb")
