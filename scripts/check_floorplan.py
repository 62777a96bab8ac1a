import argparse
import glob
import os
import re
import sys

import odb

OUTLINE = (324.324, 216.216)
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
EDGE_GAP = 14.0
CHANNEL = 20.0
CHAINS = 8
CHAIN_BALANCE = 0.05
TOP_SIGNAL_LAYER = "M7"
SLVT_SHARE = 0.25

COLUMN_ORIENT = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


SOUTH = (bus("s_axis_tdata", 128) + bus("s_axis_tkeep", 16) + bus("m_axis_tdata", 128) + bus("m_axis_tuser", 16)
         + ["s_axis_tvalid", "s_axis_tlast", "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tready"])
WEST = (["clk", "rst_n", "pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr",
         "scan_en", "test_mode"] + bus("apb_paddr", 12) + bus("apb_pwdata", 32) + bus("apb_prdata", 32)
        + bus("scan_in", 8) + bus("scan_out", 8))


class Results:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path, platform):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL input: {path} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        lef = os.path.join(platform, "lef")
        odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for name in sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))):
            odb.read_lef(db, name)
        for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef"):
            odb.read_lef(db, os.path.join(lef, name))
        odb.read_def(db.getTech(), path)
    else:
        raise SystemExit(f"FAIL input: {path} is neither an .odb nor a .def")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"FAIL input: {path} holds no design")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def check_outline(results, synth_block, block):
    cells = sum(area(synth_block, inst.getMaster()) for inst in synth_block.getInsts())
    core = box(block, block.getCoreArea())
    die = box(block, block.getDieArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cells / core_area
    results.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the fixed core at synthesis (target {UTILIZATION} +- {UTILIZATION_TOLERANCE}%)")
    width, height = die[2] - die[0], die[3] - die[1]
    fixed = abs(width - OUTLINE[0]) < 0.0005 and abs(height - OUTLINE[1]) < 0.0005 and die[0] == 0 and die[1] == 0
    results.item("outline", fixed,
                 f"{width:.3f} by {height:.3f} um, {width / height:.4f} to 1 (fixed {OUTLINE[0]} by {OUTLINE[1]})")
    return core


def package_lanes():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lvcd_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise SystemExit("FAIL: LANES not found in rtl/lvcd_pkg.sv")
    return int(match.group(1))


def queue_orientation(lane, lanes):
    """West stack and the west one of the north pair face east (MY); the rest face west."""
    if lane < 3:
        return "MY"
    if lane >= lanes - 3:
        return "R0"
    return "MY" if lane == 3 else "R0"


def signal_pin_side(inst):
    """The side of the placed macro that holds its signal pins."""
    inst_box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - inst_box.xMin(), "east": inst_box.xMax() - x,
                     "south": y - inst_box.yMin(), "north": inst_box.yMax() - y}
        sides.add(min(distances, key=distances.get))
    return sides


def check_macros(results, db, block, core):
    grid = db.getTech().getManufacturingGrid() if db.getTech().hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    lanes = package_lanes()
    expected = {}
    for inst in macros:
        name = inst.getName()
        lane = re.search(r"gen_lane\\?\[(\d+)\\?\]", name)
        bank = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
        if lane:
            expected[name] = queue_orientation(int(lane.group(1)), lanes)
        elif bank:
            expected[name] = COLUMN_ORIENT[int(bank.group(1))]
        else:
            expected[name] = None
    results.item("macro count", len(macros) == lanes + 4, f"{len(macros)} macros ({lanes} lanes and 4 column banks)")

    wrong = [f"{inst.getName()} is {inst.getOrient()}, not {expected[inst.getName()]}"
             for inst in macros if inst.getOrient() != expected[inst.getName()]]
    results.item("macro orientation", not wrong, "; ".join(wrong) or "every macro as planned")

    off_grid, edges, outside, unplaced = [], [], [], []
    for inst in macros:
        x, y = inst.getLocation()
        if x % grid or y % grid:
            off_grid.append(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            unplaced.append(f"{inst.getName()} ({inst.getPlacementStatus()})")
        left, bottom, right, top = box(block, inst.getBBox())
        gaps = [left - core[0], bottom - core[1], core[2] - right, core[3] - top]
        if min(gaps) < -1e-6:
            outside.append(inst.getName())
        close = [gap for gap in gaps if 1e-6 < gap < EDGE_GAP - 1e-6]
        if close:
            edges.append(f"{inst.getName()} is {min(close):.3f} um from a core edge")
    results.item("macro grid", not off_grid, ", ".join(off_grid) or f"every origin on the {grid} dbu grid")
    results.item("macro fixed", not unplaced, ", ".join(unplaced) or "every macro is fixed")
    results.item("macro inside core", not outside, ", ".join(outside) or "every macro inside the core")
    results.item("macro edge distance", not edges, "; ".join(edges) or f"flush or at least {EDGE_GAP} um from each core edge")

    overlaps = []
    for index, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[index + 1:]:
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()} and {second.getName()}")
    results.item("macro overlap", not overlaps, "; ".join(overlaps) or "no two macros overlap")
    return macros


def check_supplies(results, block):
    """Every supply pin of every instance is on a supply net of its own kind."""
    loose = []
    for inst in block.getInsts():
        for mterm in inst.getMaster().getMTerms():
            kind = mterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = inst.getITerm(mterm).getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{mterm.getName()}")
    results.item("supply pins", not loose,
                 f"{len(loose)} unconnected, first {', '.join(loose[:4])}" if loose else "every supply pin on its net")


def check_channels(results, block, macros, core, final):
    soft = [box(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    narrow, bare = [], []
    for inst in macros:
        left, bottom, right, top = box(block, inst.getBBox())
        for side in signal_pin_side(inst):
            if side == "east":
                channel = [right, bottom, right + CHANNEL, top]
            elif side == "west":
                channel = [left - CHANNEL, bottom, left, top]
            else:
                narrow.append(f"{inst.getName()} has pins on its {side} edge")
                continue
            blockers = []
            for other in macros:
                if other is inst:
                    continue
                o = box(block, other.getBBox())
                if o[0] < channel[2] - 1e-6 and o[2] > channel[0] + 1e-6 and o[1] < channel[3] - 1e-6 and o[3] > channel[1] + 1e-6:
                    blockers.append(other.getName())
            if channel[0] < core[0] - 1e-6 or channel[2] > core[2] + 1e-6:
                blockers.append("the core edge")
            if blockers:
                narrow.append(f"{inst.getName()} {side} channel meets {blockers[0]}")
            covered = any(s[0] <= channel[0] + 1e-3 and s[2] >= channel[2] - 1e-3 and s[1] <= channel[1] + 1e-3
                          and s[3] >= channel[3] - 1e-3 for s in soft)
            if not covered:
                bare.append(f"{inst.getName()} {side}")
    results.item("pin channels", not narrow, "; ".join(narrow) or f"every macro pin edge has {CHANNEL} um clear")
    results.item("channel blockages", not bare, ", ".join(bare) or "every pin channel has a soft blockage")
    if final:
        print("SKIP low density regions: lifted before legalization, so only a placed database holds them")
        return
    partial = [blockage for blockage in block.getBlockages() if not blockage.isSoft() and 0 < blockage.getMaxDensity() < 100]
    results.item("low density regions", len(partial) >= 2,
                 f"{len(partial)} partial blockages (ingest and register file)")


def check_pins(results, block):
    die = box(block, block.getDieArea())
    sides, places, layers = {}, {}, {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            sides[bterm.getName()] = "unplaced"
            continue
        shape = pins[0].getBoxes()[0]
        left, bottom, right, top = box(block, shape)
        layers[bterm.getName()] = shape.getTechLayer().getName()
        places[bterm.getName()] = ((left + right) / 2, (bottom + top) / 2)
        distances = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
        sides[bterm.getName()] = min(distances, key=distances.get) if min(distances.values()) < 1e-3 else "inside"
    wrong = [f"{name} on {sides.get(name, 'no pin')}" for name in SOUTH if sides.get(name) != "south"]
    wrong += [f"{name} on {sides.get(name, 'no pin')}" for name in WEST if sides.get(name) != "west"]
    extra = sorted(set(sides) - set(SOUTH) - set(WEST))
    wrong += [f"{name} is not a planned port" for name in extra]
    results.item("pin sides", not wrong, "; ".join(wrong[:6]) or f"{len(SOUTH)} south, {len(WEST)} west")
    order = [places[name][0] for name in SOUTH if name in places]
    swapped = [SOUTH[i + 1] for i in range(len(order) - 1) if order[i + 1] <= order[i]]
    results.item("south order", len(order) == len(SOUTH) and not swapped,
                 ", ".join(swapped[:6]) or "ascending west to east in the DMA hub's order")
    return layers


def check_layers(results, block, config, pin_layers):
    tech = block.getTech() if hasattr(block, "getTech") else None
    problems = []
    if config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}")
    if config.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    allowed = {f"M{i}" for i in range(1, 8)}
    problems += [f"pin {name} on {layer}" for name, layer in pin_layers.items() if layer not in allowed]
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                high.add(net.getName())
    problems += [f"net {name} routed above {TOP_SIGNAL_LAYER}" for name in sorted(high)[:5]]
    results.item("routing layers", not problems, "; ".join(problems) or f"signals on M2 to {TOP_SIGNAL_LAYER}")


def scan_loads(net, seen):
    # the next scan or lockup input, or the output ports, through hold and repair buffers. A flop's output can
    # feed several buffers, so every buffer tree below the net is searched.
    loads, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal() or iterm.getInst().getName() in seen:
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                loads.append(iterm)
            elif master.startswith("BUF"):
                out = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()][0].getNet()
                if out is not None:
                    nets.append(out)
    return loads, ports


def check_scan(results, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    results.item("scan flops", bool(flops) and not plain,
                 f"{len(flops)} scan flops, {len(plain)} plain flops" + (f" ({plain[0]} ...)" if plain else ""))
    lengths, broken = [], []
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length, seen = 0, set()
        while net is not None:
            loads, outputs = scan_loads(net, seen)
            if len(loads) != 1:
                if outputs == [f"scan_out[{chain}]"] and not loads:
                    break
                broken.append(f"chain {chain} after {length} flops")
                length = -1
                break
            inst = loads[0].getInst()
            seen.add(inst.getName())
            if inst.getMaster().getName().startswith("SDF"):
                length += 1
            out_term = inst.findITerm("QN") or inst.findITerm("Q")
            net = out_term.getNet() if out_term else None
            if net is None:
                broken.append(f"chain {chain} ends at {inst.getName()} without an output")
                length = -1
                break
        else:
            broken.append(f"chain {chain} has no scan_in net")
            length = -1
        lengths.append(length)
    stitched = [n for n in lengths if n > 0]
    if len(stitched) != CHAINS:
        results.item("scan chains", False, f"not stitched: {len(stitched)} of {CHAINS} chains traced ({'; '.join(broken[:3])})")
        return
    balance = (max(stitched) - min(stitched)) / max(stitched)
    covered = sum(stitched)
    results.item("scan chains", covered == len(flops) and balance <= CHAIN_BALANCE,
                 f"{CHAINS} chains of {min(stitched)} to {max(stitched)} flops, {covered} of {len(flops)} flops")


def check_threshold(results, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()]
    slvt = [name for name in cells if name.endswith("_ASAP7_75t_SL")]
    unknown = [name for name in cells if not re.search(r"_ASAP7_75t_(SL|L|R)$", name)]
    if not cells or unknown:
        results.item("slvt share", False, f"{len(unknown)} cells of no known threshold, first {unknown[:1]}")
        return
    share = len(slvt) / len(cells)
    results.item("slvt share", share <= SLVT_SHARE, f"{100 * share:.2f}% of {len(cells)} cells are SLVT")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed lvcd database or DEF")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--final", action="store_true", help="the database is routed, not placed")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    results = Results()
    config = read_config(arguments.config)
    _, synth_block = load(arguments.synth, arguments.platform)
    db, block = load(arguments.placed, arguments.platform)
    core = check_outline(results, synth_block, block)
    macros = check_macros(results, db, block, core)
    check_supplies(results, block)
    check_channels(results, block, macros, core, arguments.final)
    pin_layers = check_pins(results, block)
    check_layers(results, block, config, pin_layers)
    check_scan(results, block)
    check_threshold(results, block)
    print(f"{'FAILED' if results.failed else 'PASSED'}: {results.failed} items failed")
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
