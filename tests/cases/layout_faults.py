import argparse
import os
import sys

import odb

FLIPPED = "u_column_buffer.gen_bank[1].u_sram.u_macro"
SLOW_BUFFER = "HB1xp67_ASAP7_75t_R"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def port_register(block, port):
    # the flop behind the port, through the port's buffers
    net = block.findBTerm(port).getNet()
    while True:
        iterm = driver(net)
        if iterm is None:
            fail(f"{port} has no register behind it")
        inst = iterm.getInst()
        if inst.findITerm("CLK") is not None:
            return inst
        net = inst.findITerm("A").getNet()


def flip_macro(db, block):
    # the database keeps the brackets of instance names escaped
    inst = block.findInst(FLIPPED.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"no macro {FLIPPED}")
    box = inst.getBBox()
    before = inst.getOrient()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY" if before == "R0" else "R0")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")
    print(f"{FLIPPED} turned from {before} to {inst.getOrient()} in place")


def late_clock(db, block):
    # the leaf buffer of a port register becomes a hold buffer, so the registers on that
    # leaf see their edge late while the routed wires and their parasitics stay as they are
    register = port_register(block, "s_axis_tready")
    leaf = driver(register.findITerm("CLK").getNet()).getInst()
    slow = db.findMaster(SLOW_BUFFER)
    if slow is None or leaf.findITerm("A") is None:
        fail(f"cannot swap {leaf.getName()} ({leaf.getMaster().getName()}) to {SLOW_BUFFER}")
    before = leaf.getMaster().getName()
    leaf.swapMaster(slow)
    print(f"{leaf.getName()}, the clock leaf of {register.getName()}, swapped from {before} to {SLOW_BUFFER}")


def cut_chain(db, block):
    # a flop in the middle of a chain takes its scan input from its own output
    linked = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        source = driver(inst.findITerm("SI").getNet())
        if source is not None and source.getInst().getMaster().getName().startswith("SDFH"):
            linked.append(inst)
    if not linked:
        fail("no flop takes its scan input straight from another flop")
    flop = sorted(linked, key=lambda inst: inst.getName())[len(linked) // 2]
    scan_input = flop.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(flop.findITerm("QN").getNet())
    print(f"{flop.getName()} now takes SI from its own QN")


def main():
    parser = argparse.ArgumentParser(description="final databases with one planted fault, for the own checks")
    parser.add_argument("fault", choices=["flip-macro", "late-clock", "cut-chain"])
    parser.add_argument("database")
    parser.add_argument("output")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    {"flip-macro": flip_macro, "late-clock": late_clock, "cut-chain": cut_chain}[arguments.fault](db, block)

    # written beside the output and moved over it, so that an input of the same name is read whole
    temporary = arguments.output + ".new"
    odb.write_db(db, temporary)
    os.replace(temporary, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
