import os
import resource
import sys
import time

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from messages import fail, info
from wires import restore_guides, saved_guides

started = time.time()

tech = Tech()
design = Design(tech)
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
design.evalTclString(f"read_db {results}/5_1_grt.odb")
block = design.getBlock()

# The router routes every net that has a guide, and would rip up and route the whole block
# again. Only the nets whose wires the patch removed keep their guides for it, so every
# other wire stays as it is. The guides of the held nets are put back afterwards, since the
# next revision's incremental global route starts from them.
held = {}
lengths = {}
open_nets = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    guides = list(net.getGuides())
    if net.getWire() is None:
        open_nets += bool(guides)
        continue
    wire = net.getWire()
    lengths[net.getName()] = (wire.getLength(), wire.length())
    held[net.getName()] = saved_guides(net)
    net.clearGuides()
info(f"{open_nets} nets to route, {len(held)} routed nets held")
if open_nets == 0:
    fail("no net to route: the patch left no net without its wires")

design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
status = design.evalTclString(
    f"catch {{detailed_route -output_drc {reports}/5_route_drc.rpt -output_maze {results}/maze.log "
    f"-drc_report_iter_step 1 -droute_end_iter 64 -verbose 1}} route_message")
if status != "0":
    fail(f"detailed_route: {design.evalTclString('set route_message')}")

# every net routed, and the held nets counted where the router changed their wires
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getITermCount() + net.getBTermCount() > 1 and net.getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets without wires after the route, {unrouted[:5]}")
changed = 0
for name, guides in held.items():
    net = block.findNet(name)
    wire = net.getWire()
    changed += (wire.getLength(), wire.length()) != lengths[name]
    restore_guides(net, guides)

info(f"{changed} of {len(held)} held nets rerouted by the router")

design.evalTclString(f"check_antennas -report_file {reports}/drt_antennas.log")
design.evalTclString(f"write_db {results}/5_2_route.odb")
info(f"{time.time() - started:.0f} s, {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
