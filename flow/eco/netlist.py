import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

GROUP = re.compile(r"^(cell|pin|bus|ff|latch)\s*\(")

# yosys appends the flop type to a register name (count$_SDFFE_PP0P_)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

CONSTANTS = ("'0'", "'1'")


def register_name(name):
    return FLOP_SUFFIX.sub("", name.replace("\\", ""))


def library_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavor in ("LVT", "RVT"):
        paths += sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{flavor}_SS_nldm_2*.lib*")))
    paths += [os.path.join(platform, name) for name in ("fakeram7_64x256.lib", "fakeram_256x128.lib")]
    return paths


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not expression or not names <= set(inputs):
        return None
    code = compile(expression, function, "eval")
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: (row >> i) & 1 for i, pin in enumerate(inputs)}
        if eval(code, {}, values):
            table |= 1 << row
    return table


class CellClass:
    def __init__(self, inputs, outputs, tables):
        self.inputs = inputs
        self.outputs = outputs
        self.tables = tables
        self.state = tables is None
        single = not self.state and len(inputs) == 1 and len(outputs) == 1
        self.buffer = single and tables[0] == 0b10
        self.inverter = single and tables[0] == 0b01


class Library:
    """Pin directions and the function of every output of each Liberty cell. A cell
    whose outputs are not all functions of its inputs (flop, latch, clock gate, macro)
    is a state cell."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                text = GROUP.sub(r"\1 (", line.strip())
                if text.startswith("cell ("):
                    if cell:
                        self.add(*cell)
                    cell = [text[6:text.index(")")].strip('"'), {}, False]
                    pin = None
                elif cell is None:
                    continue
                elif text.startswith(("pin (", "bus (")):
                    pin = text[text.index("(") + 1:text.index(")")].strip('"')
                    cell[1][pin] = {"bus": text.startswith("bus")}
                elif text.startswith(("ff (", "latch (", "statetable", "clock_gating_integrated_cell")):
                    cell[2] = True
                elif pin and text.startswith("direction"):
                    cell[1][pin].setdefault("direction", text.split(":")[1].strip(" ;"))
                elif pin and text.startswith("function"):
                    cell[1][pin].setdefault("function", text.split('"')[1])
        if cell:
            self.add(*cell)

    def add(self, name, pins, state):
        inputs = sorted(p for p, d in pins.items() if d.get("direction") == "input")
        outputs = sorted(p for p, d in pins.items() if d.get("direction") == "output")
        tables = None
        if not state and outputs and not any(d["bus"] for d in pins.values()):
            tables = [truth_table(pins[p].get("function", ""), inputs) for p in outputs]
            if None in tables:
                tables = None
        self.cells[name] = CellClass(inputs, outputs, tables)


class Netlist:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.cells = {}
        self.types = {}
        self.directions = {}
        self.input_ports = {}
        self.output_ports = {}
        self.driver = {}

    def add_cell(self, name, type_name, pins, directions):
        self.cells[name] = pins
        self.types[name] = type_name
        self.directions[name] = directions
        for pin, net in pins.items():
            if directions[pin] == "output" and net is not None:
                self.driver[net] = (name, pin)

    def add_port(self, name, direction, net):
        if direction == "input":
            self.input_ports[name] = net
            self.driver[net] = (None, name)
        else:
            self.output_ports[name] = net

    def gate(self, name):
        cell_class = self.library.cells.get(self.types[name])
        if cell_class is None or cell_class.state:
            return None
        return cell_class

    def state_cells(self):
        return {register_name(name): name for name in self.cells if self.gate(name) is None}

    def sinks(self):
        found = {}
        for name, pins in self.cells.items():
            if self.gate(name) is not None:
                continue
            register = register_name(name)
            for pin, net in pins.items():
                if self.directions[name][pin] == "input":
                    found[(register, pin)] = net
        for port, net in self.output_ports.items():
            found[(None, port)] = net
        return found

    def leaf(self, net):
        if net in CONSTANTS:
            return ("const", int(net[1]))
        source = self.driver.get(net)
        if source is None:
            return ("undriven", self.name, net)
        cell, pin = source
        if cell is None:
            return ("port", pin)
        if self.gate(cell) is None:
            return ("state", register_name(cell), pin)
        return None

    def unbuffered(self, net):
        while net in self.driver and self.driver[net][0] is not None:
            cell = self.driver[net][0]
            cell_class = self.gate(cell)
            if cell_class is None or not cell_class.buffer:
                break
            net = self.cells[cell][cell_class.inputs[0]]
        return net


def bit_name(name, bits, index):
    return name if len(bits) == 1 else f"{name}[{index}]"


def read_json(path, library, top="lvcd"):
    module = json.load(open(path))["modules"][top]
    netlist = Netlist(os.path.basename(path), library)

    def key(bit):
        if isinstance(bit, int):
            return bit
        return f"'{bit}'" if bit in ("0", "1") else None

    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            netlist.add_port(bit_name(name, port["bits"], index), port["direction"], key(bit))
    for name, cell in module["cells"].items():
        pins = {}
        directions = {}
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pins[bit_name(pin, bits, index)] = key(bit)
                directions[bit_name(pin, bits, index)] = cell["port_directions"][pin]
        netlist.add_cell(name, cell["type"], pins, directions)
    return netlist


class Equivalence:
    """Functional classes of the nets of several netlists over shared leaves (ports,
    state cell outputs by name, constants), proved by SAT sweeping in ABC. A net that
    ABC cannot prove keeps a class of its own.

    Structure is no guide here: flat synthesis maps the whole design in one ABC run, so
    a one-line change of the RTL remaps gates far away from it."""

    def __init__(self, netlists, work, abc="yosys-abc"):
        self.netlists = netlists
        self.leaves = {}
        self.names = {}
        lines = []
        outputs = []
        for index, netlist in enumerate(netlists):
            for net, (cell, pin) in netlist.driver.items():
                cell_class = netlist.gate(cell) if cell is not None else None
                if cell_class is None:
                    continue
                pins = netlist.cells[cell]
                inputs = [self.node(index, pins.get(p)) for p in cell_class.inputs]
                table = cell_class.tables[cell_class.outputs.index(pin)]
                rows = []
                for row in range(1 << len(inputs)):
                    if (table >> row) & 1:
                        rows.append("".join(str((row >> i) & 1) for i in range(len(inputs))) + " 1")
                if not inputs and rows:
                    rows = ["1"]
                lines.append(" ".join([".names", *inputs, self.node(index, net)]))
                lines.extend(rows)
                outputs.append((index, net))

        os.makedirs(work, exist_ok=True)
        source = os.path.join(work, "miter.blif")
        result = os.path.join(work, "swept.blif")
        with open(source, "w") as blif:
            blif.write(".model compare\n")
            blif.write(".inputs " + " ".join(v for k, v in self.leaves.items() if k[0] != "const") + "\n")
            blif.write(".outputs " + " ".join(self.names[o] for o in outputs) + "\n")
            blif.write(".names c0\n.names c1\n1\n")
            blif.write("\n".join(lines) + "\n.end\n")
        with open(os.path.join(work, "abc.log"), "w") as log:
            command = f"read_blif {source}; strash; &get -n; &fraig -x; &put; write_blif {result}"
            subprocess.run([abc, "-c", command], stdout=log, stderr=subprocess.STDOUT, check=True)

        # a swept output is a node of its own, or a buffer or inverter of the node it equals
        cover = {}
        current = None
        with open(result) as blif:
            for line in blif:
                words = line.split()
                if not words or words[0] == "#":
                    continue
                if words[0] == ".names":
                    current = words[-1]
                    cover[current] = (words[1:-1], [])
                elif words[0].startswith("."):
                    current = None
                elif current:
                    cover[current][1].append(tuple(words))
        self.classes = {}
        for output in outputs:
            signal = self.names[output]
            polarity = 1
            while signal in cover:
                inputs, rows = cover[signal]
                if not inputs:
                    signal = "const1" if rows else "const0"
                    break
                if len(inputs) != 1:
                    break
                if rows in ([("0", "1")], [("1", "0")]):
                    polarity = 1 - polarity
                signal = inputs[0]
            if signal == "const0":
                signal, polarity = "const1", 1 - polarity
            self.classes[output] = (signal, polarity)

    def node(self, index, net):
        netlist = self.netlists[index]
        leaf = netlist.leaf(net) if net is not None else ("undriven", netlist.name, None)
        if leaf is None:
            key = (index, net)
            if key not in self.names:
                self.names[key] = f"n{index}_{len(self.names)}"
            return self.names[key]
        return self.leaf_node(leaf)

    def leaf_node(self, leaf):
        if leaf not in self.leaves:
            self.leaves[leaf] = f"c{leaf[1]}" if leaf[0] == "const" else f"l{len(self.leaves)}"
        return self.leaves[leaf]

    def signal(self, index, net):
        if (index, net) in self.classes:
            return self.classes[(index, net)]
        leaf = self.node(index, net)
        if leaf in ("c0", "c1"):
            return ("const1", int(leaf == "c1"))
        return (leaf, 1)


class Patch:
    """The gates of a revision netlist that an older netlist lacks. Every sink (state
    cell input or output port) whose function changed is traced back through the
    revision, and the trace stops at any net whose function the older netlist has,
    in either polarity."""

    def __init__(self, older, revision, equivalence, removable=None):
        self.older = older
        self.revision = revision
        self.equivalence = equivalence
        older_state = older.state_cells()
        revision_state = revision.state_cells()
        if removable is None:
            removable = older_state

        self.added_registers = sorted(r for r in revision_state if r not in older_state)
        self.removed_registers = sorted(r for r in removable if r in older_state and r not in revision_state)

        self.available = {}
        for (index, net), signal in equivalence.classes.items():
            if index == 0:
                self.available.setdefault(signal, []).append(net)
        for net in older.driver:
            if older.leaf(net) is not None:
                self.available.setdefault(self.signal(older, net), []).append(net)
        for register, cell in older_state.items():
            for pin, direction in older.directions[cell].items():
                if direction == "output":
                    self.available.setdefault((equivalence.leaf_node(("state", register, pin)), 1), [])

        older_sinks = older.sinks()
        self.changed = []
        needed = []
        for sink, net in revision.sinks().items():
            register, pin = sink
            if register is not None and register not in older_state:
                needed.append(net)
                continue
            if sink not in older_sinks:
                continue
            if self.signal(revision, net) != self.signal(older, older_sinks[sink]):
                self.changed.append(sink)
                needed.append(net)
        self.changed.sort(key=str)

        # cut points: rev net -> (older class, inverted)
        self.cuts = {}
        self.gates = []
        seen = set()
        while needed:
            net = revision.unbuffered(needed.pop())
            if net in seen:
                continue
            seen.add(net)
            leaf = revision.leaf(net)
            if leaf is not None and leaf[0] == "state" and leaf[1] in revision_state and leaf[1] not in older_state:
                continue
            signal = self.signal(revision, net)
            if signal in self.available or leaf is not None:
                self.cuts[net] = (signal, False)
                continue
            complement = (signal[0], 1 - signal[1])
            cell, pin = revision.driver[net]
            cell_class = revision.gate(cell)
            if complement in self.available and not cell_class.inverter:
                self.cuts[net] = (complement, True)
                continue
            self.gates.append(cell)
            needed.extend(revision.cells[cell][p] for p in cell_class.inputs)
        self.gates.sort(key=str)

    def signal(self, netlist, net):
        index = self.equivalence.netlists.index(netlist)
        return self.equivalence.signal(index, net)

    def summary(self):
        return {
            "gates": len(self.gates),
            "inverted_cuts": sum(1 for _, inverted in self.cuts.values() if inverted),
            "added_registers": self.added_registers,
            "removed_registers": self.removed_registers,
            "changed_sinks": [f"{register or 'port'}/{pin}" for register, pin in self.changed],
        }


def main():
    parser = argparse.ArgumentParser(description="functional difference of two synthesized netlists")
    parser.add_argument("older", help="yosys JSON of the netlist below")
    parser.add_argument("revision", help="yosys JSON of the revision")
    parser.add_argument("--work", default="build/eco/compare", help="folder for the swept graph")
    arguments = parser.parse_args()

    library = Library(library_paths())
    older = read_json(arguments.older, library)
    revision = read_json(arguments.revision, library)
    patch = Patch(older, revision, Equivalence([older, revision], arguments.work))
    summary = patch.summary()
    print(f"gates {summary['gates']}, inverted cuts {summary['inverted_cuts']}, "
          f"registers added {len(summary['added_registers'])}, removed {len(summary['removed_registers'])}, "
          f"sinks changed {len(summary['changed_sinks'])}")
    for sink in summary["changed_sinks"]:
        print(f"changed {sink}")
    for register in summary["added_registers"]:
        print(f"added {register}")
    for register in summary["removed_registers"]:
        print(f"removed {register}")


if __name__ == "__main__":
    sys.exit(main())
