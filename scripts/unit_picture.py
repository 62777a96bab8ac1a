import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

from layout_picture import lef_sizes

NEUTRAL = "#c8c8c8"
COLOURS = [
    ("ingest", "#1f77b4"),
    ("crossbar", "#17becf"),
    ("lane 0", "#2ca02c"),
    ("lane 1", "#98df8a"),
    ("lane 2", "#bcbd22"),
    ("lane 3", "#e377c2"),
    ("lane 4", "#f7b6d2"),
    ("lane 5", "#8c564b"),
    ("lane 6", "#7fc97f"),
    ("lane 7", "#fdc086"),
    ("column buffer", "#ff7f0e"),
    ("packer", "#d62728"),
    ("register file", "#9467bd"),
]
MACRO_FILL = "#eeeeee"
MACRO_FRAME = "#202020"
QUEUE = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.u_queue\.u_sram\.u_macro$")
BANK = re.compile(r"^u_column_buffer\.gen_bank\[(\d+)\]\.u_sram\.u_macro$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNTHESIZED = re.compile(r"^_\d+_$")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    units = 1000
    die = None
    components = {}
    nets = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if not match:
                        raise SystemExit(f"cannot parse component: {pending[:80]!r}")
                    components[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                else:
                    members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", pending.split("+")[0])
                    nets.append([plain(member) for member in members if member != "PIN"])
                pending = ""
    if die is None or not components:
        raise SystemExit(f"no die area or no placed components in {path}")
    return units, die, components, nets


def read_map(path):
    units = {}
    with open(path) as handle:
        for line in handle:
            name, unit, _ = line.rstrip("\n").split("\t")
            units[name] = unit
    return units


def attach_buffers(components, nets, units):
    # a cell that the flow added takes the unit of its neighbours when they all share one
    neighbours = collections.defaultdict(set)
    for members in nets:
        if len(members) > 64:
            continue
        for member in members:
            neighbours[member].update(members)
    added = [name for name, (master, *_) in components.items() if name not in units and not PHYSICAL.match(master)]
    result = {}
    changed = True
    while changed:
        changed = False
        for name in added:
            if name in result:
                continue
            found = {units.get(other, result.get(other)) for other in neighbours[name] if other != name}
            found.discard(None)
            if len(found) == 1:
                result[name] = found.pop()
                changed = True
    return added, result


def box_of(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * 1000), y + round(height * 1000)


def main():
    parser = argparse.ArgumentParser(description="draw a placed block coloured by unit and measure each lane's cells against its macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True, help="instance to unit map written by scripts/unit_cells.py from the same netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_*.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    sizes = lef_sizes(lefs)
    units_per_micron, die, components, nets = read_def(arguments.def_file)
    if units_per_micron != 1000:
        raise SystemExit(f"expected 1000 DEF units a micron, found {units_per_micron}")
    units = read_map(arguments.map)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {missing[:5]}")

    queues = {int(QUEUE.match(name).group(1)): name for name in components if QUEUE.match(name)}
    banks = {int(BANK.match(name).group(1)): name for name in components if BANK.match(name)}
    if not queues or len(banks) != 4:
        raise SystemExit(f"found {len(queues)} queue macros and {len(banks)} column macros")
    matched = sum(1 for name in components if name in units)
    strangers = [name for name in components if SYNTHESIZED.match(name) and name not in units]
    if strangers:
        raise SystemExit(f"{len(strangers)} synthesized cells such as {strangers[0]} are not in the map, which must come from the same netlist")
    added, attached = attach_buffers(components, nets, units)
    print(f"cells from the netlist {matched}, added by the flow {len(added)}, of which {len(attached)} take a unit from their neighbours")

    # cells by colour
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lvcd")
    styles = [(NEUTRAL, NEUTRAL, 0)] + [(colour, colour, 0) for _, colour in COLOURS]
    styles += [(MACRO_FILL, MACRO_FRAME, 0), ("#ffffff", "#000000", 1), ("#ffffff", "#ffffff", 1)]
    layers = [layout.layer(index + 1, 0) for index in range(len(styles))]
    macro_layer, die_layer, text_layer = layers[-3:]
    colour_index = {unit: index + 1 for index, (unit, _) in enumerate(COLOURS)}
    top.shapes(die_layer).insert(db.Box(*die))
    centres = collections.defaultdict(list)
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master) or name in queues.values() or name in banks.values():
            continue
        unit = units.get(name, attached.get(name))
        box = box_of(components, sizes, name)
        top.shapes(layers[colour_index.get(unit, 0)]).insert(db.Box(*box))
        if name in units and unit.startswith("lane "):
            centres[int(unit.split()[1])].append(((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000))

    # macros, outlined and labelled
    text_size = round((die[2] - die[0]) / 70)
    for label, name in [(f"queue {lane}", name) for lane, name in queues.items()] + [(f"bank {bank}", name) for bank, name in banks.items()]:
        box = db.Box(*box_of(components, sizes, name))
        top.shapes(macro_layer).insert(box)
        if 2 * box.width() > box.height():
            text = db.Text(label, db.Trans(db.Trans.R0, box.center().x, box.center().y))
        else:
            text = db.Text(label, db.Trans(db.Trans.R90, box.center().x, box.center().y))
        text.size = text_size
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # legend right of the die
    entries = [(unit, colour) for unit, colour in COLOURS if not unit.startswith("lane ") or int(unit.split()[1]) in queues]
    entries.append(("buffers, resets, shared", NEUTRAL))
    left = die[2] + 2 * text_size
    step = round(2 * text_size)
    for row, (label, colour) in enumerate(entries):
        bottom = die[3] - (row + 1) * step
        index = 0 if colour == NEUTRAL else colour_index[label]
        top.shapes(layers[index]).insert(db.Box(left, bottom, left + text_size, bottom + text_size))
        text = db.Text(label, db.Trans(db.Point(left + 2 * text_size, bottom)))
        text.size = text_size
        top.shapes(text_layer).insert(text)
    # an invisible box widens the extent, because the fit to the window ignores text
    top.shapes(text_layer).insert(db.Box(left, die[1], left + 24 * text_size, die[3]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for layer, (fill, frame, pattern) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer + 1}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 2 if frame in (MACRO_FRAME, "#000000") else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.max_hier()
    extent = top.bbox()
    height = round(arguments.width * extent.height() / extent.width())
    view.save_image(arguments.out, arguments.width, height)
    if not os.path.exists(arguments.out) or os.path.getsize(arguments.out) == 0:
        raise SystemExit("no picture written")

    # each lane against the box of its queue macro and the column macros
    column = [box_of(components, sizes, name) for name in banks.values()]
    column_box = (min(b[0] for b in column), min(b[1] for b in column), max(b[2] for b in column), max(b[3] for b in column))
    middle = (column_box[0] + column_box[2]) / 2000
    print(f"{'lane':>4s} {'cells':>7s} {'in box':>7s} {'own side':>9s} {'centre x':>9s} {'centre y':>9s}  box (um)")
    for lane in sorted(queues):
        points = centres.get(lane, [])
        if not points:
            raise SystemExit(f"no placed cells for lane {lane}")
        queue = box_of(components, sizes, queues[lane])
        box = [min(queue[0], column_box[0]) / 1000, min(queue[1], column_box[1]) / 1000,
               max(queue[2], column_box[2]) / 1000, max(queue[3], column_box[3]) / 1000]
        inside = sum(1 for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        west = queue[0] / 1000 < middle
        own = sum(1 for x, _ in points if (x < middle) == west)
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        print(f"{lane:4d} {len(points):7d} {100 * inside / len(points):6.1f}% {100 * own / len(points):8.1f}% {centre_x:9.1f} {centre_y:9.1f}  "
              f"{box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f}")


if __name__ == "__main__":
    main()
