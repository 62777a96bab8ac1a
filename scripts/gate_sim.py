import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((REPOSITORY / "tb" / "gate_models").glob("*.sv"))
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def main(check):
    try:
        return check()
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-20:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}:\n{tail}")
    return time.monotonic() - start


def netlist_from(path, work):
    path = Path(path)
    if not path.is_file():
        fail(f"netlist or database {path} not found")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        fail(f"{path} is neither a Verilog netlist nor an OpenROAD database")

    netlist = work / (path.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    netlist.unlink(missing_ok=True)
    run(["openroad", "-no_splash", "-threads", "1", "-exit", str(script)], work / "write_netlist.log", 600)
    if not netlist.is_file():
        fail(f"openroad wrote no netlist from {path}, see {work / 'write_netlist.log'}")
    return netlist


# netlist reading
COMMENT = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", re.S)
ESCAPED = re.compile(r"\\(\S+)\s*")
CONNECTION = re.compile(r"\.(\w+)\s*\(")
STATEMENT = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


def net_name(expression):
    # one bit without escapes and spaces, or None for a bus or a constant
    expression = ESCAPED.sub(lambda match: match.group(1), expression.strip()).replace(" ", "")
    if not expression or expression.startswith("{") or "'" in expression:
        return None
    return expression


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def read_netlist(path):
    # comments are blanked rather than removed, so that each instance keeps its span in the file
    text = COMMENT.sub(lambda match: re.sub(r"\S", " ", match.group(0)), Path(path).read_text())
    instances = []
    aliases = {}
    position = 0
    for statement in text.split(";"):
        start = position
        position += len(statement) + 1
        body = statement.strip()
        if not body:
            continue
        first = body.split(None, 1)[0]
        if first == "assign":
            left, _, right = body[len("assign"):].partition("=")
            if net_name(left) and net_name(right):
                aliases[net_name(left)] = net_name(right)
            continue
        if first in KEYWORDS or first.startswith("`"):
            continue
        match = STATEMENT.match(body)
        if not match:
            fail(f"cannot parse the statement at character {start} of {path}: {body[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in CONNECTION.finditer(connections):
            depth = 1
            index = pin.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(connections[index], 0)
                index += 1
            pins[pin.group(1)] = connections[pin.end():index - 1]
        instances.append(Instance(cell, name.lstrip("\\"), pins, start, position))
    if not instances:
        fail(f"no instances in {path}")
    return instances, aliases


def drivers(instances):
    driven = {}
    for instance in instances:
        for pin, expression in instance.pins.items():
            net = net_name(expression)
            if pin in OUTPUT_PINS and net:
                if net in driven:
                    fail(f"net {net} has two drivers, {driven[net][0].name} and {instance.name}")
                driven[net] = (instance, pin)
    return driven


def driving_flop(net, driven, aliases):
    while True:
        net = aliases.get(net, net)
        if net not in driven:
            fail(f"net {net} has no driver")
        instance, pin = driven[net]
        if instance.cell.startswith(("SDF", "DFF")):
            return instance
        if not instance.cell.startswith(("BUF", "INV", "HB")):
            fail(f"net {net} is driven by {instance.cell} {instance.name}, not by a flop")
        net = net_name(instance.pins["A"])


# cell models
def platform_models():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    folder = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no ASAP7 cell models under {folder}")
    return files


def cell_types(instances):
    # true for cells without pins, such as taps
    types = {}
    for instance in instances:
        types[instance.cell] = types.get(instance.cell, True) and not instance.pins
    return types


def check_defined(types, defined):
    if len(MACRO_MODELS) < 2:
        fail("macro models missing from tb/gate_models")
    for model in MACRO_MODELS:
        defined |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    missing = sorted(set(types) - defined)
    if missing:
        fail("no simulation model for " + ", ".join(missing))


def four_state_models(instances, work):
    sources = platform_models()
    types = cell_types(instances)
    flavors = {match.group(1) for name in types for match in [re.search(r"_ASAP7_75t_(\w+)$", name)] if match}

    files = []
    defined = set()
    for flavor in sorted(flavors):
        text = "\n".join(source.read_text() for source in sources)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)

        # a 10 ps output delay on flops and latches keeps them clear of the delta-cycle skew
        # of a zero-delay clock tree
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #(0.01) (\1, \2)", text)

        target = work / f"cells_{flavor}.v"
        target.write_text(text)
        files.append(target)
        defined |= set(re.findall(r"^module\s+(\w+)", text, re.M))

    physical = sorted(name for name, empty in types.items() if empty and name not in defined)
    target = work / "cells_physical.v"
    target.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    files.append(target)
    defined |= set(physical)

    check_defined(types, defined)
    return files + MACRO_MODELS


# two-state stand-ins for the kit's primitives, which Verilator cannot read
PRIMITIVES = """module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""


def two_state_models(instances, work):
    blocks = {}
    for source in platform_models():
        text = re.sub(r"primitive.*?endprimitive", "", source.read_text(), flags=re.S)
        text = re.sub(r"specify.*?endspecify", "", text, flags=re.S)
        text = re.sub(r"`(celldefine|endcelldefine|timescale[^\n]*)", "", text)
        text = re.sub(r"^(\s*)(altos_\w+)\s*\(", r"\1\2 u_\2 (", text, flags=re.M)
        for block in re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            blocks[re.match(r"module\s+(\w+)", block).group(1)] = block

    types = cell_types(instances)
    used = []
    defined = set()
    for name, empty in sorted(types.items()):
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", name)
        if base in blocks:
            block = blocks[base].replace(base, name, 1)

            # the timing checks drove the delayed copies of the inputs
            ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", block).group(1).replace(" ", "").split(",")
            copies = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports
                             if re.search(rf"\bdelayed_{port}\b", block))
            used.append(block.replace("endmodule", copies + "endmodule"))
            defined.add(name)
        elif empty:
            used.append(f"module {name};\nendmodule")
            defined.add(name)

    check_defined(types, defined)
    target = work / "cells_two_state.v"
    target.write_text(PRIMITIVES + "\n" + "\n\n".join(used) + "\n")
    return [target] + MACRO_MODELS
