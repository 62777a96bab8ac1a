#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import gate_sim
import shift_sim


def replace_pin(text, instance, pin, expression):
    statement = text[instance.start:instance.end]
    changed, count = re.subn(rf"\.{pin}\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}({expression})", statement, count=1)
    if count != 1:
        gate_sim.fail(f"{instance.name} has no {pin} pin in the text")
    return text[:instance.start] + changed + text[instance.end:]


def add_cells(text, wire, cell):
    header = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")
    return text[:header] + f"\n wire {wire};" + text[header:end] + cell + text[end:]


def hold_flop(text, instances, aliases, port):
    # the flop feeds its own value back to D, so neither reset nor load reaches it
    flop = gate_sim.driving_flop(port, gate_sim.drivers(instances), aliases)
    print(f"{flop.cell} {flop.name} drives {port} and now holds its value")
    text = replace_pin(text, flop, "D", "fault_hold")
    return add_cells(text, "fault_hold", f" INVx1_ASAP7_75t_R fault_hold_inverter (.A({flop.pins['QN'].strip()}), "
                                         f".Y(fault_hold));\n")


def cut_chain(text, instances, aliases, chain):
    # the flop takes its scan input from its own output again, as before stitching
    data = shift_sim.trace(chain, gate_sim.drivers(instances), aliases)
    flop = data["flops"][len(data["flops"]) // 2]
    print(f"chain {chain} is cut at {flop.name}, flop {len(data['flops']) // 2 + 1} of {len(data['flops'])}")
    return replace_pin(text, flop, "SI", flop.pins["QN"].strip())


def drop_scan_enable(text, instances, aliases, chain):
    # the chain still traces, so only the simulation can find this one
    data = shift_sim.trace(chain, gate_sim.drivers(instances), aliases)
    flop = data["flops"][len(data["flops"]) // 3]
    print(f"{flop.name} on chain {chain}, flop {len(data['flops']) // 3 + 1} of {len(data['flops'])}, "
          f"has SE tied low")
    return replace_pin(text, flop, "SE", "1'b0")


def late_clock(text, instances, aliases):
    # not a fault: every second flop on clk or pclk moves behind three buffers, which a zero-delay
    # simulation must shift through without a race
    drivers = gate_sim.drivers(instances)
    moved = []
    for chain in range(shift_sim.CHAINS):
        flops = shift_sim.trace(chain, drivers, aliases)["flops"]
        moved += [flop for flop in flops[1::2] if gate_sim.net_name(flop.pins["CLK"]) in ("clk", "pclk")]
    for flop in sorted(moved, key=lambda flop: flop.start, reverse=True):
        text = replace_pin(text, flop, "CLK", gate_sim.net_name(flop.pins["CLK"]) + "_late")
    print(f"{len(moved)} flops moved to a late clock")

    for clock in ("clk", "pclk"):
        cells = "".join(f" BUFx2_ASAP7_75t_R {clock}_late_buffer_{stage} (.A({source}), .Y({target}));\n"
                        for stage, (source, target) in enumerate([(clock, f"{clock}_late_1"),
                                                                   (f"{clock}_late_1", f"{clock}_late_2"),
                                                                   (f"{clock}_late_2", f"{clock}_late")]))
        text = add_cells(text, f"{clock}_late_1, {clock}_late_2, {clock}_late", cells)
    return text


def main():
    parser = argparse.ArgumentParser(description="Netlists with one planted fault, for the gate-level checks.")
    parser.add_argument("fault", choices=["hold-flop", "cut-chain", "drop-scan-enable", "late-clock"])
    parser.add_argument("netlist", help="netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("output", help="faulty netlist to write")
    parser.add_argument("--port", default="m_axis_tvalid", help="output port for hold-flop")
    parser.add_argument("--chain", type=int, default=3, help="chain for cut-chain and drop-scan-enable")
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    netlist = gate_sim.netlist_from(arguments.netlist, output.parent)
    text = netlist.read_text()
    instances, aliases = gate_sim.read_netlist(netlist)
    if arguments.fault == "hold-flop":
        text = hold_flop(text, instances, aliases, arguments.port)
    elif arguments.fault == "cut-chain":
        text = cut_chain(text, instances, aliases, arguments.chain)
    elif arguments.fault == "drop-scan-enable":
        text = drop_scan_enable(text, instances, aliases, arguments.chain)
    else:
        text = late_clock(text, instances, aliases)
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(gate_sim.main(main))
