import argparse
import collections
import glob
import os
import re

# instance scope, unit, part, in report order
UNITS = [
    (r"u_ingest\.u_search", "ingest", "search"),
    (r"u_ingest\.u_extract", "ingest", "extraction"),
    (r"u_ingest\.u_rows", "ingest", "rows"),
    (r"u_ingest", "ingest", "credits and control"),
    (r"u_crossbar", "crossbar", "spine"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_input", "lane {}", "input"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_queue", "lane {}", "queue"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_decode\.u_(?:ahead|bytes)", "lane {}", "window"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_decode", "lane {}", "decode"),
    (r"gen_lane\[(\d+)\]\.u_lane", "lane {}", "clock gate and control"),
    (r"u_column_buffer\.gen_bank\[\d+\]\.u_arbiter", "column buffer", "arbiters"),
    (r"u_column_buffer\.gen_bank\[\d+\]\.u_sram", "column buffer", "write multiplexers"),
    (r"u_column_buffer", "column buffer", "batch FIFO and read select"),
    (r"u_packer", "packer", "packer"),
    (r"u_apb\.u_\w+_sync", "register file", "synchronizers"),
    (r"u_apb", "register file", "registers"),
    (r"u_reset_(?:core|apb)", "resets", "synchronizers and fan-out"),
]
UNIT_PATTERNS = [(re.compile(pattern + r"(?:\.|$)"), unit, part) for pattern, unit, part in UNITS]
OWN_PART = {unit: part for _, unit, part in UNITS}
UNSORTED = ["between units", "top level", "ties"]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
FLOP = re.compile(r"^(DFF|SDF)")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,)")


def read_lef(paths):
    areas = {}
    outputs = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return areas, outputs, blocks


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    tops = []
    previous = 0
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(", text, re.M):
        name = match.group(1).lstrip("\\")
        end = text.find("endmodule", match.start())
        if end < 0:
            raise SystemExit(f"module {name} has no end in {path}")
        modules[name] = text[match.start():end]
        if re.search(r"\(\*\s*top\s*=", text[previous:match.start()]):
            tops.append(name)
        previous = end
    if len(tops) != 1:
        raise SystemExit(f"expected one top module in {path}, found {len(tops)}")
    return modules, tops[0]


def statements(text):
    start = text.index(";") + 1
    for raw in text[start:].split(";"):
        body = re.sub(r"\(\*.*?\*\)", " ", raw, flags=re.S).strip()
        if body:
            yield body


def split_pins(body):
    # connections of one instance, skipping escaped names, which may hold brackets
    pins = []
    depth = 0
    current = ""
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end]
            index = end
            continue
        if character == "(":
            depth += 1
            if depth == 1:
                current = ""
                index += 1
                continue
        elif character == ")":
            depth -= 1
            if depth == 0:
                pins.append(current)
                index += 1
                continue
        current += character
        index += 1
    return pins


def parse_module(text):
    widths = {}
    ports = {}
    instances = []
    for body in statements(text):
        keyword = body.split(None, 1)[0]
        if keyword == "endmodule":
            continue
        if keyword in ("wire", "input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$", body)
            if not match:
                raise SystemExit(f"cannot parse declaration: {body[:80]!r}")
            name = match.group(4).lstrip("\\")
            if match.group(2) is not None:
                widths[name] = (int(match.group(2)), int(match.group(3)))
            if keyword != "wire":
                ports[name] = keyword
            continue
        match = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", body, re.S)
        if not match or keyword == "assign":
            raise SystemExit(f"cannot parse statement: {body[:80]!r}")
        pieces = split_pins(match.group(3))
        names = re.findall(r"\.(\w+)\s*\(", re.sub(r"\\\S+", "", match.group(3)))
        if len(names) != len(pieces):
            raise SystemExit(f"cannot parse the pins of {match.group(2)}")
        instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), dict(zip(names, pieces))))
    return widths, ports, instances


def expand(expression, widths):
    words = []
    position = 0
    while expression[position:].strip():
        match = TOKEN.match(expression, position)
        if not match:
            raise SystemExit(f"cannot parse connection: {expression!r}")
        words.append(match.group(1))
        position = match.end()
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        index += 1
        if word in "{},":
            continue
        if "'" in word:
            bits.extend([None] * int(word.split("'")[0]))
            continue
        name = word.lstrip("\\")
        if index < len(words) and words[index] == "[":
            high = int(words[index + 1])
            low = int(words[index + 3]) if words[index + 2] == ":" else high
            index += 5 if words[index + 2] == ":" else 3
        elif name in widths:
            high, low = widths[name]
        else:
            bits.append(name)
            continue
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return bits


def unit_of(scope):
    for pattern, unit, part in UNIT_PATTERNS:
        match = pattern.match(scope)
        if match:
            return unit.format(*match.groups()), part
    return None


def attribute_flat(instances, widths, ports, outputs, blocks):
    # named cells (registers, gates, macros) carry their scope; the rest follow their cones
    count = len(instances)
    sequential = [bool(SEQUENTIAL.match(master)) or master in blocks for master, _, _ in instances]
    seeds = [unit_of(name.rsplit(".", 1)[0]) if "." in name else None for _, name, _ in instances]
    for index, (master, name, _) in enumerate(instances):
        if sequential[index] and seeds[index] is None:
            raise SystemExit(f"register {name} belongs to no known unit")
    keys = sorted({seed for seed in seeds if seed})
    bit_of = {key: 1 << position for position, key in enumerate(keys)}

    driver = {}
    loads = collections.defaultdict(list)
    inputs_of = [[] for _ in range(count)]
    outputs_of = [[] for _ in range(count)]
    for index, (master, name, connections) in enumerate(instances):
        if master not in outputs:
            raise SystemExit(f"no LEF for {master}")
        for pin, expression in connections.items():
            for bit in expand(expression, widths):
                if bit is None:
                    continue
                if pin in outputs[master]:
                    if bit in driver:
                        raise SystemExit(f"net {bit} has two drivers")
                    driver[bit] = index
                    outputs_of[index].append(bit)
                else:
                    loads[bit].append(index)
                    inputs_of[index].append(bit)

    # combinational order
    pending = [0] * count
    for index in range(count):
        if not sequential[index]:
            pending[index] = sum(1 for bit in inputs_of[index] if bit in driver and not sequential[driver[bit]])
    order = [index for index in range(count) if not sequential[index] and pending[index] == 0]
    for index in order:
        for bit in outputs_of[index]:
            for load in loads[bit]:
                if not sequential[load]:
                    pending[load] -= 1
                    if pending[load] == 0:
                        order.append(load)
    if len(order) != count - sum(sequential):
        raise SystemExit("combinational loop in the netlist")

    def own(index):
        return bit_of[seeds[index]] if seeds[index] else 0

    sources = [0] * count
    for index in order:
        for bit in inputs_of[index]:
            source = driver.get(bit)
            if source is not None:
                sources[index] |= own(source) if sequential[source] else sources[source]
    sinks = [0] * count
    for index in reversed(order):
        for bit in outputs_of[index]:
            for load in loads[bit]:
                sinks[index] |= own(load) if sequential[load] else sinks[load]

    def split(mask):
        found = collections.defaultdict(set)
        for unit, part in keys:
            if mask & bit_of[(unit, part)]:
                found[unit].add(part)
        return found

    result = []
    reasons = collections.Counter()
    for index in range(count):
        if seeds[index]:
            result.append(seeds[index])
            reasons["named"] += 1
            continue
        downstream = split(sinks[index])
        upstream = split(sources[index])
        both = set(downstream) & set(upstream)
        if len(downstream) == 1:
            unit = next(iter(downstream))
            reasons["loads in one unit"] += 1
        elif len(upstream) == 1:
            unit = next(iter(upstream))
            reasons["driven from one unit"] += 1
        elif len(both) == 1:
            unit = next(iter(both))
            reasons["one unit both ways"] += 1
        elif not downstream and not upstream:
            result.append(("ties", "ties"))
            reasons["constant"] += 1
            continue
        else:
            result.append(("between units", "between units"))
            reasons["between units"] += 1
            continue
        parts = downstream.get(unit, set())
        driving = upstream.get(unit, set())
        if len(parts) == 1:
            part = next(iter(parts))
        elif len(parts & driving) == 1:
            part = next(iter(parts & driving))
        elif len(driving) == 1:
            part = next(iter(driving))
        else:
            part = OWN_PART[re.sub(r"\d+$", "{}", unit)]
        result.append((unit, part))
    return result, reasons


def attribute_hierarchical(modules, top):
    parsed = {name: parse_module(text)[2] for name, text in modules.items()}
    cells = []
    units = []

    def walk(module, path):
        for master, name, _ in parsed[module]:
            full = f"{path}.{name}" if path else name
            if master in parsed:
                walk(master, full)
                continue
            cells.append((master, full))
            units.append(unit_of(path) or ("top level", "top level"))

    walk(top, "")
    return cells, units, collections.Counter(instances=len(cells))


def main():
    parser = argparse.ArgumentParser(description="count cells and flops of a synthesized netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--map", help="write the instance, unit and part of every cell to this file")
    parser.add_argument("--parts", action="store_true", help="list the parts of each unit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_*.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    areas, outputs, blocks = read_lef(lefs)
    modules, top = read_netlist(arguments.netlist)

    if len(modules) == 1:
        widths, ports, instances = parse_module(modules[top])
        attribution, reasons = attribute_flat(instances, widths, ports, outputs, blocks)
        cells = [(master, name) for master, name, _ in instances]
        method = "flat netlist, by name and connectivity"
    else:
        cells, attribution, reasons = attribute_hierarchical(modules, top)
        method = f"hierarchical netlist of {len(modules)} modules, by instance"
    missing = sorted({master for master, _ in cells if master not in areas})
    if missing:
        raise SystemExit(f"no LEF size for {missing[:5]}")

    # sums by unit and part
    totals = collections.defaultdict(lambda: [0, 0, 0.0])
    macros = collections.defaultdict(lambda: [0, 0.0])
    for (master, _), (unit, part) in zip(cells, attribution):
        if master in blocks:
            macros[master][0] += 1
            macros[master][1] += areas[master]
            continue
        for key in ((unit, None), (unit, part)):
            totals[key][0] += 1
            totals[key][1] += 1 if FLOP.match(master) else 0
            totals[key][2] += areas[master]
    standard = [sum(values) for values in zip(*[totals[key] for key in totals if key[1] is None])]
    if standard[0] + sum(number for number, _ in macros.values()) != len(cells):
        raise SystemExit("the units do not add up to the netlist")

    lanes = sorted({unit for unit, _ in totals if unit.startswith("lane ")}, key=lambda unit: int(unit.split()[1]))
    order = []
    for _, unit, part in UNITS:
        for name in (lanes if "{}" in unit else [unit]):
            if name not in order:
                order.append(name)
    order += UNSORTED
    part_order = [part for _, _, part in UNITS]

    print(f"netlist {arguments.netlist}")
    print(f"method {method}: " + ", ".join(f"{reason} {value}" for reason, value in reasons.most_common()))
    print(f"{'unit':36s} {'cells':>8s} {'flops':>7s} {'area_um2':>10s} {'share':>7s}")
    for unit in order:
        if (unit, None) not in totals:
            continue
        rows = [(unit, totals[(unit, None)])]
        if arguments.parts:
            parts = sorted((part for name, part in totals if name == unit and part not in (None, unit)), key=part_order.index)
            rows += [("  " + part, totals[(unit, part)]) for part in parts]
        if lanes and unit == lanes[-1]:
            together = [sum(values) for values in zip(*[totals[(lane, None)] for lane in lanes])]
            rows.append((f"lanes {lanes[0].split()[1]} to {lanes[-1].split()[1]} together", together))
        for label, (number, flops, area) in rows:
            print(f"{label:36s} {number:8d} {flops:7d} {area:10.1f} {100 * area / standard[2]:6.1f}%")
    print(f"{'standard cells':36s} {standard[0]:8d} {standard[1]:7d} {standard[2]:10.1f} {100.0:6.1f}%")
    for master, (number, area) in sorted(macros.items()):
        print(f"{master:36s} {number:8d} {0:7d} {area:10.1f}")
    print(f"{'total':36s} {len(cells):8d} {standard[1]:7d} {standard[2] + sum(area for _, area in macros.values()):10.1f}")

    if arguments.map:
        with open(arguments.map, "w") as handle:
            for (_, name), (unit, part) in zip(cells, attribution):
                handle.write(f"{name}\t{unit}\t{part}\n")


if __name__ == "__main__":
    main()
