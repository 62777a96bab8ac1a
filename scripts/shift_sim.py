#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import gate_sim

BENCH = gate_sim.REPOSITORY / "tb" / "lvcd_shift_tb.sv"
CHAINS = 8


def trace(chain, drivers, aliases):
    net = f"scan_out[{chain}]"
    flops = []
    latches = []
    inverted = False
    seen = set()
    while True:
        net = aliases.get(net, net)
        if re.fullmatch(r"scan_in\[\d+\]", net):
            if net != f"scan_in[{chain}]":
                gate_sim.fail(f"chain {chain} starts at {net}")
            break
        if net not in drivers:
            gate_sim.fail(f"chain {chain} cannot be traced, net {net} has no driver "
                          f"({len(flops)} flops from scan_out)")
        instance, pin = drivers[net]
        if instance.name in seen:
            gate_sim.fail(f"chain {chain} cannot be traced, it loops at {instance.name} "
                          f"({len(flops)} flops from scan_out)")
        seen.add(instance.name)

        if instance.cell.startswith(("BUF", "HB")):
            source = "A"
        elif instance.cell.startswith("INV"):
            source = "A"
            inverted = not inverted
        elif instance.cell.startswith("SDF") and pin == "QN":
            source = "SI"
            inverted = not inverted
            flops.append(instance)
        elif instance.cell.startswith(("DLL", "DHL")) and pin == "Q":
            source = "D"
            latches.append(instance)
        else:
            gate_sim.fail(f"chain {chain} cannot be traced, net {net} is driven by {instance.cell} "
                          f"{instance.name} pin {pin} ({len(flops)} flops from scan_out)")
        net = gate_sim.net_name(instance.pins.get(source, ""))
        if not net:
            gate_sim.fail(f"chain {chain} cannot be traced, {instance.name} has no {source} net")
    return {"flops": flops[::-1], "latches": latches, "inverted": inverted}


def patterns(lengths):
    # alternating bits flush the chains, then a walking one in zeros pins down each length
    longest = max(lengths)
    alternating = longest + 4
    cycles = alternating + 8 + 4 * CHAINS + longest + 8
    streams = []
    for chain in range(CHAINS):
        bits = [(cycle + chain) % 2 for cycle in range(alternating)] + [0] * (cycles - alternating)
        bits[alternating + 8 + 4 * chain] = 1
        streams.append(bits)
    return streams, cycles


def compare(chain, stream, observed, length, inverted):
    expected = {cycle + length - 1: bit ^ inverted for cycle, bit in enumerate(stream)
                if cycle + length - 1 < len(observed)}
    errors = [(cycle, bit, observed[cycle]) for cycle, bit in sorted(expected.items())
              if observed[cycle] != str(bit)]
    if not errors:
        return None

    # the shift and polarity that the simulation shows, to tell a wrong length from a broken chain
    best = (0.0, 0, 0)
    for delay in range(len(observed) - len(stream) // 2):
        compared = len(observed) - delay
        for polarity in (0, 1):
            matches = sum(observed[delay + cycle] == str(stream[cycle] ^ polarity) for cycle in range(compared))
            if matches / compared > best[0]:
                best = (matches / compared, delay + 1, polarity)
    cycle, want, got = errors[0]
    if best[0] >= 0.99:
        fit = f"scan_out follows scan_in after {best[1]} edges{', inverted' if best[2] else ''} instead"
    else:
        fit = f"no delay of scan_in matches scan_out (best {best[0]:.1%})"
    return f"chain {chain}: {len(errors)} of {len(expected)} bits wrong, the first after edge {cycle} " \
           f"(expected {want}, got {got}), {fit}"


def check():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist.")
    parser.add_argument("netlist", help="netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--work", default="build/sim/shift", help="folder for run-time files")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="Icarus is four-state but takes about 30 minutes")
    parser.add_argument("--threads", type=int, default=2, help="Verilator jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per simulator step")
    parser.add_argument("--balance", type=float, default=1.05, help="largest longest-over-shortest ratio")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not BENCH.is_file():
        gate_sim.fail(f"bench {BENCH} not found")

    netlist = gate_sim.netlist_from(arguments.netlist, work)
    instances, aliases = gate_sim.read_netlist(netlist)

    # chains from the netlist
    drivers = gate_sim.drivers(instances)
    problems = []
    chains = {}
    for chain in range(CHAINS):
        try:
            chains[chain] = trace(chain, drivers, aliases)
        except gate_sim.CheckError as error:
            problems.append(str(error))
            continue
        data = chains[chain]
        print(f"chain {chain}: {len(data['flops'])} flops, {len(data['latches'])} lockup latches, "
              f"{'inverting' if data['inverted'] else 'not inverting'}")
    if not chains or any(not data["flops"] for data in chains.values()):
        problems.append("no chain, or a chain without flops")
        for problem in problems:
            print(f"FAIL {problem}")
        print("SHIFT FAIL")
        return 1
    lengths = [len(chains[chain]["flops"]) if chain in chains else 0 for chain in range(CHAINS)]

    # every flop on a chain
    chained = {flop.name for data in chains.values() for flop in data["flops"]}
    scan_flops = [instance.name for instance in instances if instance.cell.startswith("SDF")]
    plain_flops = [instance.name for instance in instances if instance.cell.startswith("DFF")]
    unchained = sorted(set(scan_flops) - chained)
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no traced chain, for example {unchained[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, for example {plain_flops[0]}")

    traced = [length for length in lengths if length]
    balance = max(traced) / min(traced)
    print(f"{sum(lengths)} of {len(scan_flops)} scan flops on traced chains, "
          f"balance {balance:.4f} (longest over shortest)")
    if balance > arguments.balance:
        problems.append(f"balance {balance:.4f} above {arguments.balance}")

    # stimulus, one line per cycle, scan_in[7] first
    streams, cycles = patterns(traced)
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    stimulus.write_text("".join("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
                                for cycle in range(cycles)))
    response.unlink(missing_ok=True)

    # simulation
    if arguments.simulator == "icarus":
        models = gate_sim.four_state_models(instances, work)
        image = work / "shift.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "lvcd_shift_tb"]
        run_command = ["vvp", "-n", str(image)]
    else:
        models = gate_sim.two_state_models(instances, work)
        image = work / "verilator" / "Vlvcd_shift_tb"
        compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--timescale", "1ns/1ps", "-j", str(arguments.threads), "--top-module",
                           "lvcd_shift_tb", "-Mdir", str(work / "verilator")]
        run_command = [str(image)]
    image.unlink(missing_ok=True)
    seconds = gate_sim.run(compile_command + [str(BENCH), str(netlist)] + [str(model) for model in models],
                           work / "compile.log", arguments.timeout)
    print(f"compiled {netlist} with {arguments.simulator} in {seconds:.0f} s")
    seconds = gate_sim.run(run_command + [f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"],
                           work / "shift.log", arguments.timeout)
    print(f"shifted {cycles} cycles in {seconds:.1f} s")

    if not any(line.startswith("SHIFT DONE") for line in open(work / "shift.log")):
        gate_sim.fail(f"the simulation did not finish, see {work / 'shift.log'}")
    lines = response.read_text().split() if response.is_file() else []
    if len(lines) != cycles or any(not re.fullmatch(r"[01xz]{8}", line) for line in lines):
        gate_sim.fail(f"{response} does not hold {cycles} lines of 8-bit values")

    for chain, data in chains.items():
        observed = [line[CHAINS - 1 - chain] for line in lines]
        mismatch = compare(chain, streams[chain], observed, lengths[chain], int(data["inverted"]))
        if mismatch:
            problems.append(mismatch)
        else:
            print(f"chain {chain}: {cycles - lengths[chain] + 1} bits arrived after {lengths[chain]} edges")

    for problem in problems:
        print(f"FAIL {problem}")
    print("SHIFT " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(gate_sim.main(check))
