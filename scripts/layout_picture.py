import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# unit colours, macros drawn on top
GROUPS = [
    ("other", "#c8c8c8", r""),
    ("ingest", "#1f77b4", r"^u_ingest"),
    ("crossbar", "#17becf", r"^u_crossbar"),
    ("lane even", "#2ca02c", r"^gen_lane\\?\[[02468]\\?\]"),
    ("lane odd", "#98df8a", r"^gen_lane\\?\[[13579]\\?\]"),
    ("column buffer", "#ff7f0e", r"^u_column_buffer"),
    ("packer", "#d62728", r"^u_packer"),
    ("register file", "#9467bd", r"^u_apb|^u_reset"),
    ("macro", "#404040", None),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
                    pending = ""
    if die is None:
        raise SystemExit("no DIEAREA in the DEF")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description="draw the placed block, cells coloured by unit, to a PNG")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_*.lef")))
    lefs += [os.path.join(arguments.platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    sizes = lef_sizes(lefs)
    units, die, components = read_def(arguments.def_file)
    if not components:
        raise SystemExit("no placed components in the DEF")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("lvcd")
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    patterns = [re.compile(pattern) if pattern else None for _, _, pattern in GROUPS]
    top.shapes(layers[0]).insert(db.Box(*die))

    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("fakeram"):
            group = len(GROUPS) - 1
        elif "TAPCELL" in master or "FILLER" in master or "DECAP" in master:
            continue
        else:
            group = 0
            for index in range(1, len(GROUPS) - 1):
                if patterns[index].search(name):
                    group = index
                    break
        top.shapes(layers[group]).insert(box)
    if missing:
        raise SystemExit(f"no LEF size for {sorted(missing)[:5]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for group, (label, colour, _) in enumerate(GROUPS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{group + 1}/0@{index + 1}"
        properties.name = label
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.max_hier()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    if not os.path.exists(arguments.out) or os.path.getsize(arguments.out) == 0:
        raise SystemExit("no picture written")


if __name__ == "__main__":
    main()
