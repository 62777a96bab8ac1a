"""A planted case for the revision route's rounds (flow/eco/route.py).

Run as `openroad -python tests/cases/route_rounds.py ROUTED_ODB CASE_DIR`. From a detailed
route it writes CASE_DIR/results/5_1_grt.odb in which one net has lost its wires and keeps its
guides, so that it is the only net to route, and one held net has a stray M2 wire laid across
the first net's pins. The router cannot clear the stray wire while that net is held, so the
first round must end with markers, and a later round must open the nets at them and clear them.
On the stock flow's small design the first round also ends with markers between held nets
away from the stray wire (18 with no stray wire, 33 with it, at two threads), as stepping B's
route on run 20 did among cells that its patch had not touched.
"""
import os
import sys

import odb
from openroad import Design, Tech

routed, case = sys.argv[-2:]
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {routed}")
block = design.getBlock()
layer = block.getDb().getTech().findLayer("M2")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def signal_nets():
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None and net.getITermCount() >= 2 and list(net.getGuides()):
            yield net


def pin_box(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


nets = sorted(signal_nets(), key=lambda n: n.getName())
if len(nets) < 2:
    fail(f"{routed} has fewer than two routed signal nets with guides")

# the net to route: the first one whose pins span at least 2 um in x
opened = next((n for n in nets if pin_box(n)[2] - pin_box(n)[0] >= 2000), None)
if opened is None:
    fail("no routed net whose pins span 2 um")
x0, y0, x1, y1 = pin_box(opened)
middle_y = (y0 + y1) // 2
# the held net: another net, given a stray M2 wire along the opened net's pins
held = next(n for n in nets if n.getName() != opened.getName())

scratch = odb.dbNet_create(block, "route_rounds_scratch")
stray = odb.dbWire_create(scratch)
encoder = odb.dbWireEncoder()
encoder.begin(stray)
encoder.newPath(layer, "ROUTED")
grid = layer.getPitchY() or 36
y = middle_y - middle_y % grid
encoder.addPoint(x0, y)
encoder.addPoint(x1, y)
encoder.end()
held.getWire().append(stray)
odb.dbNet_destroy(scratch)
odb.dbWire_destroy(opened.getWire())

os.makedirs(f"{case}/results", exist_ok=True)
design.evalTclString(f"write_db {case}/results/5_1_grt.odb")
print(f"opened {opened.getName()}, stray M2 wire on {held.getName()} from ({x0}, {y}) to ({x1}, {y})")
