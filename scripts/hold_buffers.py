import argparse
import os
import re
import sys
from collections import Counter

import odb

CLASSES = ["scan link", "functional", "macro input", "crossing"]
# the repairs' hold buffers and the post-route stage's delay buffers (eco_hold_N_I)
HOLD_NAME = re.compile(r"hold\d+|eco_hold_\d+_\d+")
SYNCHRONIZER = re.compile(r"_sync\.stage\d")
ASYNC_PORTS = {"rst_n", "presetn"}
FORWARD_DEPTH = 40


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"cannot read {path}: {error!r}")
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    return db, block


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def endpoint_class(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "macro input"
    if master.getName().startswith("SDF") and pin == "SI":
        return "scan link"
    if master.getName().startswith(("DLL", "DHL")) and pin == "D":
        return "scan link"
    if master.getName().startswith("SDF") and SYNCHRONIZER.search(inst.getName()):
        return "crossing"
    return "functional"


def is_endpoint(iterm):
    master = iterm.getInst().getMaster()
    return master.isBlock() or master.getName().startswith(("SDF", "DFF", "DLL", "DHL", "ICG"))


def forward_classes(net):
    # buffers are followed to their loads, other gates only until a register, macro or port
    found = Counter()
    nets = [(net, 0)]
    seen = set()
    while nets:
        current, depth = nets.pop()
        if current is None or current.getId() in seen or depth > FORWARD_DEPTH:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found["scan link" if bterm.getName().startswith("scan_out") else "functional"] += 1
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_endpoint(iterm):
                found[endpoint_class(iterm)] += 1
            elif is_buffer(inst):
                nets.append((output_net(inst), depth))
            else:
                nets.append((output_net(inst), depth + 1))
    return found


def source_port(net):
    # the driver of the buffer's input, back through buffers
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            return None
        net = input_net(drivers[0])
    return None


def classify(inst):
    if source_port(input_net(inst)) in ASYNC_PORTS:
        return "crossing", False
    found = forward_classes(output_net(inst))
    if not found:
        return "unclassified", False
    for name in ["crossing", "macro input", "scan link", "functional"]:
        if found[name]:
            return name, len(found) > 1
    return "unclassified", False


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a database by the class of path they sit on")
    parser.add_argument("database")
    parser.add_argument("--before", help="database of the stage before; only buffers new against it count")
    parser.add_argument("--label", default="")
    parser.add_argument("--list", help="file for one line per buffer: name, master, class")
    arguments = parser.parse_args()

    earlier = set()
    if arguments.before:
        db, block = load(arguments.before)
        earlier = {inst.getName() for inst in block.getInsts()}
        odb.dbDatabase.destroy(db)
        if not earlier:
            fail(f"{arguments.before} holds no instances")

    db, block = load(arguments.database)
    counts = Counter()
    mixed = Counter()
    masters = Counter()
    others = Counter()
    lines = []
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        cells += 1
        name = inst.getName()
        if name in earlier:
            continue
        if not HOLD_NAME.fullmatch(name):
            if arguments.before and is_buffer(inst):
                others[re.sub(r"[\d_]+$", "", name) or name] += 1
            continue
        if not is_buffer(inst):
            fail(f"{name} is named as a hold buffer but is a {master.getName()}")
        source = input_net(inst)
        if source is not None and source.getSigType() == "CLOCK":
            fail(f"{name} is named as a hold buffer but sits on clock net {source.getName()}")
        kind, both = classify(inst)
        counts[kind] += 1
        mixed[kind] += both
        masters[master.getName()] += 1
        lines.append(f"{name}\t{master.getName()}\t{kind}")

    total = sum(counts.values())
    label = arguments.label or arguments.database
    print(f"{label}: {total} hold buffers in {cells} standard cells")
    for kind in CLASSES + ["unclassified"]:
        if kind in CLASSES or counts[kind]:
            share = 100.0 * counts[kind] / total if total else 0.0
            print(f"  {kind:12s} {counts[kind]:7d} {share:6.1f}%  (of which {mixed[kind]} also reach another class)")
    print("  masters: " + ", ".join(f"{name} {count}" for name, count in masters.most_common()))
    if others:
        print("  other new buffers: " + ", ".join(f"{name}* {count}" for name, count in others.most_common(8)))
    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write("\n".join(lines) + "\n")
    if counts["unclassified"]:
        fail(f"{counts['unclassified']} hold buffers reach no register, macro or port")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL count could not run: {error!r}")
        sys.exit(1)
