import argparse
import csv
import os

import klayout.db as db
import klayout.lay as lay

# colour steps of the map, by per cent of capacity used
STEPS = [
    (50.0, "#ffffff"),
    (70.0, "#c6dbef"),
    (80.0, "#6baed6"),
    (90.0, "#fdae6b"),
    (100.0, "#e6550d"),
    (float("inf"), "#a50f15"),
]


def read_map(path):
    tiles = []
    with open(path) as handle:
        for row in csv.reader(handle):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                continue
            tiles.append((x0, y0, x1, y1, value))
    if not tiles:
        raise SystemExit(f"no tiles in {path}")
    return tiles


def main():
    parser = argparse.ArgumentParser(description="draw a global-route congestion map to a PNG")
    parser.add_argument("--map", required=True, help="heat map of routing congestion, in per cent")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    tiles = read_map(arguments.map)
    units = 1000
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    layers = [layout.layer(index + 1, 0) for index in range(len(STEPS))]
    for x0, y0, x1, y1, value in tiles:
        step = next(index for index, (bound, _) in enumerate(STEPS) if value < bound)
        box = db.Box(int(x0 * units), int(y0 * units), int(x1 * units), int(y1 * units))
        top.shapes(layers[step]).insert(box)
    left = min(tile[0] for tile in tiles)
    bottom = min(tile[1] for tile in tiles)
    right = max(tile[2] for tile in tiles)
    upper = max(tile[3] for tile in tiles)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for step, (bound, colour) in enumerate(STEPS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{step + 1}/0@{index + 1}"
        properties.name = f"below {bound:g} %"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.max_hier()
    height = int(arguments.width * (upper - bottom) / (right - left))
    view.save_image(arguments.out, arguments.width, height)
    if not os.path.exists(arguments.out) or os.path.getsize(arguments.out) == 0:
        raise SystemExit("no picture written")


if __name__ == "__main__":
    main()
