#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import gate_sim

BENCH = gate_sim.REPOSITORY / "tb" / "lvcd_fourstate_tb.sv"
SCENARIOS = ["power_on", "core_minimum"]
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "apb_pready", "apb_pslverr"]
READS = ["STATUS_FIRST"] + [f"{name}_{when}" for when in ["SAMPLED", "TRAFFIC"]
                            for name in ["CTRL", "STATUS", "ROWS", "BATCHES", "DROPPED", "OVERLONG"]]

CORE_RESET_CYCLES = 8
APB_RESET_CYCLES = 4

APB_RESET_LINE = re.compile(r"^RESET presetn released at [\d.]+ ns after (\d+) pclk edges$")
CORE_RESET_LINE = re.compile(r"^RESET rst_n released at [\d.]+ ns after (\d+) clk edges low$")
OUTPUT_LINE = re.compile(r"^OUTPUT (\w+) checked=(\d+) unknown=(\d+) first_unknown=([\d.]+)$")
READ_LINE = re.compile(r"^READ (\w+) address=(\w+) data=(\w+) pslverr=(\w) pready=(\w) waits=(\d+)")


def parse(log, scenario):
    lines = open(log).read().splitlines()
    if not any(line.startswith("FOURSTATE DONE") for line in lines):
        gate_sim.fail(f"{scenario}: the simulation did not reach its end, see {log}")

    # the resets must have been exactly as long as intended
    apb_edges = [int(match.group(1)) for line in lines for match in [APB_RESET_LINE.match(line)] if match]
    core_edges = [int(match.group(1)) for line in lines for match in [CORE_RESET_LINE.match(line)] if match]
    if apb_edges != [APB_RESET_CYCLES] or len(core_edges) != 1:
        gate_sim.fail(f"{scenario}: presetn low for {apb_edges} pclk edges, rst_n for {core_edges} clk edges, see {log}")
    if scenario == "core_minimum" and core_edges != [CORE_RESET_CYCLES]:
        gate_sim.fail(f"{scenario}: rst_n low for {core_edges[0]} clk edges, not {CORE_RESET_CYCLES}")
    print(f"  presetn low for {apb_edges[0]} pclk edges, rst_n for {core_edges[0]} clk edges")

    problems = []
    outputs = {}
    reads = {}
    for line in lines:
        if match := OUTPUT_LINE.match(line):
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
        elif match := READ_LINE.match(line):
            reads[match.group(1)] = match.groups()[1:]
        elif line.startswith(("OUTPUT ", "READ ")):
            gate_sim.fail(f"{scenario}: cannot parse '{line}' in {log}")

    for name in OUTPUTS:
        if name not in outputs:
            gate_sim.fail(f"{scenario}: no result for output {name} in {log}")
        checked, unknown, first = outputs[name]
        print(f"  {name:14} {checked:5} cycles checked, {unknown:5} unknown" + (f" from {first} ns" if unknown else ""))
        if checked == 0:
            problems.append(f"{name} was never checked")
        if unknown:
            problems.append(f"{name} unknown in {unknown} cycles from {first} ns")

    for name in READS:
        if name not in reads:
            gate_sim.fail(f"{scenario}: no result for the read {name} in {log}")
        address, data, pslverr, pready, waits = reads[name]
        print(f"  read {name:18} {address} data {data} pslverr {pslverr}")
        if re.search(r"[^0-9a-f]", data.lower()) or pslverr not in "01" or pready != "1":
            problems.append(f"read {name} at {address} returned data {data}, pslverr {pslverr}, pready {pready}")
    return problems


def check():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist in Icarus.")
    parser.add_argument("netlist", help="netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--work", default="build/sim/fourstate", help="folder for run-time files")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulator step")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not BENCH.is_file():
        gate_sim.fail(f"bench {BENCH} not found")

    netlist = gate_sim.netlist_from(arguments.netlist, work)
    instances, _ = gate_sim.read_netlist(netlist)
    models = gate_sim.four_state_models(instances, work)

    image = work / "fourstate.vvp"
    image.unlink(missing_ok=True)
    seconds = gate_sim.run(["iverilog", "-g2012", "-o", str(image), "-s", "lvcd_fourstate_tb",
                            str(BENCH), str(netlist)] + [str(model) for model in models],
                           work / "compile.log", arguments.timeout)
    print(f"compiled {netlist} in {seconds:.0f} s")

    problems = []
    for scenario in SCENARIOS:
        log = work / f"{scenario}.log"
        plusargs = ["+core_minimum"] if scenario == "core_minimum" else []
        seconds = gate_sim.run(["vvp", "-n", str(image)] + plusargs, log, arguments.timeout)
        print(f"{scenario}: simulated in {seconds:.0f} s")
        problems += [f"{scenario}: {problem}" for problem in parse(log, scenario)]

    for problem in problems:
        print(f"FAIL {problem}")
    print("FOURSTATE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(gate_sim.main(check))
