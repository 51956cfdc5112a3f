import argparse
import re

import klayout.db as db
import klayout.lay as lay

# LEGEND
# Lanes take their colours in turn, so every LANES setting from 2 to 4 is drawn.
UNITS = [
    ("u_pkt_dec", "packet decoder", r"u_pkt_dec$", "#e6194b"),
    ("u_ingest", "tone ingest", r"u_ingest$", "#f58231"),
    ("u_cov", "covariance builder", r"u_cov$", "#ffe119"),
    ("u_solver/u_mrf", "matrix register file", r"u_solver/u_mrf$", "#4363d8"),
    ("u_solver/u_sched", "sweep scheduler", r"u_solver/u_sched$", "#42d4f4"),
    ("u_root", "rooting engine", r"u_root$", "#911eb4"),
    ("u_select", "first-path selector", r"u_select$", "#f032e6"),
    ("u_out", "result output", r"u_out$", "#9a6324"),
    ("u_out stage", "result output stage", r"u_out/stage$", "#ff8fb1"),
    ("u_ctrl, u_rst_sync", "control and reset", r"u_(ctrl|rst_sync)$", "#000075"),
    ("u_raw*, u_prod*, u_cal*", "SRAM read registers", r"u_(raw|prod|cal)[0-9]$", "#808000"),
]
LANE_COLOURS = ["#3cb44b", "#aaffc3", "#1b5e20", "#bfef45"]
OTHER = ("other", "buffers and top-level logic", "#d0d0d0")
TEXT_HEIGHT = 40.0
LEGEND_HEIGHT = 36.0


def read_data(path):
    die = None
    cells = {}
    srams = []
    pins = []
    regions = []
    lanes = set()
    with open(path) as data:
        for line in data:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "cell":
                cells.setdefault(fields[1], []).append([float(value) for value in fields[2:6]])
                match = re.match(r"u_solver/g_lane\[([0-9]+)\]$", fields[1])
                if match:
                    lanes.add(int(match.group(1)))
            elif fields[0] == "sram":
                srams.append((fields[1], [float(value) for value in fields[4:8]]))
            elif fields[0] == "pin":
                pins.append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "region":
                regions.append((fields[1], [float(value) for value in fields[2:6]]))
    return die, cells, srams, pins, regions, sorted(lanes)


def legend_entries(lanes):
    entries = list(UNITS)
    for lane in lanes:
        name = f"u_solver/g_lane[{lane}]"
        colour = LANE_COLOURS[lane % len(LANE_COLOURS)]
        entries.insert(5 + lane, (name, f"rotator lane {lane}", re.escape(name) + "$", colour))
    return entries


def add_text(layout, cell, layer, text, x, y, height=TEXT_HEIGHT, centred=False):
    """Draw text as polygons, so that it scales with the layout."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    dx = round(x / layout.dbu) - (box.center().x if centred else box.left)
    dy = round(y / layout.dbu) - (box.center().y if centred else box.bottom)
    cell.shapes(layer).insert(region.moved(dx, dy))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, cells, srams, pins, regions, lanes = read_data(args.data)
    x0, y0, x1, y1 = die
    entries = legend_entries(lanes)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    styles = []

    def layer(colour, frame=None, fill=True):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, colour, frame or colour, fill))
        return index

    def box(x_low, y_low, x_high, y_high):
        return db.DBox(x_low, y_low, x_high, y_high)

    # PLACED CELLS
    # Buffers go underneath, so every unit is drawn over them.
    other_layer = layer(OTHER[2])
    drawn = {OTHER[0]}
    for shape in cells.get(OTHER[0], []):
        top.shapes(other_layer).insert(box(*shape))
    entry_layers = []
    for label, role, pattern, colour in entries:
        index = layer(colour)
        entry_layers.append(index)
        for unit, shapes in cells.items():
            if re.match(pattern, unit):
                drawn.add(unit)
                for shape in shapes:
                    top.shapes(index).insert(box(*shape))
    missing = sorted(set(cells) - drawn)
    if missing:
        raise SystemExit(f"units with no legend entry: {', '.join(missing)}")

    # SRAMS, OUTLINE AND PINS
    sram_layer = layer("#f4f4f4", frame="#000000")
    outline_layer = layer("#000000", fill=False)
    text_layer = layer("#000000")
    top.shapes(outline_layer).insert(box(x0, y0, x1, y1))
    for name, (sx0, sy0, sx1, sy1) in srams:
        top.shapes(sram_layer).insert(box(sx0, sy0, sx1, sy1))
        add_text(layout, top, text_layer, name.removeprefix("u_"), (sx0 + sx1) / 2, (sy0 + sy1) / 2, centred=True)

    # Guide regions, where the layout has them
    region_layer = layer("#c00000", fill=False)
    region_number = len(styles)
    for name, (rx0, ry0, rx1, ry1) in regions:
        top.shapes(region_layer).insert(box(rx0, ry0, rx1, ry1))
        add_text(layout, top, region_layer, name, rx0 + 15, ry1 - 15 - TEXT_HEIGHT)

    groups = {}
    for name, x, y in pins:
        top.shapes(text_layer).insert(box(x - 4, y - 4, x + 4, y + 4))
        group = "tone pins" if name.startswith("tone_") else "result pins" if name.startswith("res_") else "clock, reset, scan"
        groups.setdefault(group, []).append((x, y))
    for group, points in groups.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        if max(xs) - min(xs) < max(ys) - min(ys):
            add_text(layout, top, text_layer, group, min(xs) - 30 - 12 * TEXT_HEIGHT * 0.75, (min(ys) + max(ys)) / 2 - TEXT_HEIGHT / 2)
            top.shapes(text_layer).insert(box(min(xs) - 20, min(ys), min(xs) - 12, max(ys)))
        else:
            add_text(layout, top, text_layer, group, (min(xs) + max(xs)) / 2, min(ys) - 40 - TEXT_HEIGHT / 2, centred=True)
            top.shapes(text_layer).insert(box(min(xs), min(ys) - 20, max(xs), min(ys) - 12))

    # LEGEND
    legend_x = x1 + 80
    row = y1 - TEXT_HEIGHT
    rows = list(zip(entries, entry_layers)) + [((OTHER[0], OTHER[1], None, OTHER[2]), other_layer)]
    for (label, role, _, _), index in rows:
        top.shapes(index).insert(box(legend_x, row, legend_x + LEGEND_HEIGHT, row + LEGEND_HEIGHT))
        add_text(layout, top, text_layer, role, legend_x + 1.6 * LEGEND_HEIGHT, row, LEGEND_HEIGHT)
        row -= 2 * LEGEND_HEIGHT
    top.shapes(sram_layer).insert(box(legend_x, row, legend_x + LEGEND_HEIGHT, row + LEGEND_HEIGHT))
    add_text(layout, top, text_layer, "SRAM macro", legend_x + 1.6 * LEGEND_HEIGHT, row, LEGEND_HEIGHT)

    # RENDERING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, frame, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = 3 if number == region_number else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 40 + 14 * TEXT_HEIGHT * 0.75
    target = box(x0 - margin, y0 - 160, legend_x + 23 * LEGEND_HEIGHT, y1 + 40)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.image, args.width, height, 0, 0, 0, target, False)


if __name__ == "__main__":
    main()
