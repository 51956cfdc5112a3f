#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "belper_fpe"


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# BASEBAND ORDER
# West edge north to south, each bus LSB first. The south edge has no order of its own.
WEST = (["tone_valid", "tone_ready"] + bus("tone_header", 8) + bus("tone_data", 64)
        + ["res_valid", "res_ready"] + bus("res_data", 64))
SOUTH = ["clk", "rst_n", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)

BREAKS = ("swap", "edge", "missing")


# DEF PINS
def read_def_pins(path):
    """Die box and pins of a DEF, in um; each pin has its direction, use and placed shapes."""
    die = None
    scale = None
    rows = []
    pins = {}
    text = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / scale for value in numbers[:4])
                elif line.startswith("ROW "):
                    rows.append(line)
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
    if scale is None or die is None or not inside:
        raise ValueError(f"{path} has no units, die area or pin section")

    for block in re.split(r"\n\s*-\s+", "\n" + "".join(text))[1:]:
        name = block.split()[0]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        match = re.search(r"\+ DIRECTION (\w+)", block)
        if match:
            pin["direction"] = match.group(1).lower()
        match = re.search(r"\+ USE (\w+)", block)
        if match:
            pin["use"] = match.group(1)
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if placed is None:
                raise ValueError(f"pin {name} is not placed")
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orientation != "N":
                raise ValueError(f"pin {name} has orientation {orientation}, which is not handled")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = (x + int(x0), y + int(y0), x + int(x1), y + int(y1))
                pin["shapes"].append((layer, tuple(value / scale for value in box)))
        pins[name] = pin
    core = None
    if rows:
        core = core_of_rows(rows, scale)
    return {"die": die, "core": core, "pins": pins}


def core_of_rows(rows, scale):
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    height = None
    for row in rows:
        words = row.split()
        x, y = int(words[3]), int(words[4])
        count, step = int(words[7]), int(words[11])
        low_x, low_y = min(low_x, x), min(low_y, y)
        high_x = max(high_x, x + count * step)
        high_y = max(high_y, y)
        if height is None and len(rows) > 1:
            height = abs(int(rows[1].split()[4]) - int(rows[0].split()[4]))
    return tuple(value / scale for value in (low_x, low_y, high_x, high_y + (height or 0)))


def edge_of(box, die):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0 - die[0]) < 1e-6:
        edges.append("west")
    if abs(x1 - die[2]) < 1e-6:
        edges.append("east")
    if abs(y0 - die[1]) < 1e-6:
        edges.append("south")
    if abs(y1 - die[3]) < 1e-6:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


# PIN LIST
def pin_rows(layout):
    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            rows.append({"name": name, "direction": pin["direction"], "edge": None, "shapes": len(pin["shapes"])})
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, layout["die"])
        along_x = edge in ("south", "north")
        rows.append({
            "name": name, "direction": pin["direction"], "edge": edge, "layer": layer, "shapes": 1,
            "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
            "width": (box[2] - box[0]) if along_x else (box[3] - box[1]),
            "depth": (box[3] - box[1]) if along_x else (box[2] - box[0]),
        })
    return rows


def check_order(rows):
    failures = []
    by_name = {row["name"]: row for row in rows}
    expected = set(WEST) | set(SOUTH)
    for name in sorted(expected - set(by_name)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(by_name) - expected):
        failures.append(f"pin {name} is not a port of the baseband's list")
    for row in rows:
        if row["shapes"] != 1:
            failures.append(f"pin {row['name']} has {row['shapes']} shapes, not one")
    for name in WEST:
        if name in by_name and by_name[name]["edge"] != "west":
            failures.append(f"pin {name} is on the {by_name[name]['edge']} edge, not the west")
    for name in SOUTH:
        if name in by_name and by_name[name]["edge"] != "south":
            failures.append(f"pin {name} is on the {by_name[name]['edge']} edge, not the south")
    if failures:
        return failures

    # West pins must run north to south exactly as listed.
    placed = [row["name"] for row in sorted((by_name[name] for name in WEST), key=lambda row: -row["y"])]
    for position, (found, wanted) in enumerate(zip(placed, WEST)):
        if found != wanted:
            failures.append(f"west edge position {position + 1} from the north holds {found}, "
                            f"the baseband's order has {wanted}")
            break
    return failures


def listing(rows):
    by_name = {row["name"]: row for row in rows}
    south = sorted((by_name[name] for name in SOUTH), key=lambda row: row["x"])
    lines = [
        f"# Pin order of {DESIGN}, written by scripts/pin_order.py from the final DEF.",
        "# West edge pins are listed north to south in the baseband's order, south edge pins west to east.",
        "# Positions are pin centres in um from the die's lower left corner. Width is the pin's size along",
        "# the edge and depth its size into the die. The supplies are the TopMetal1 straps of the LEF.",
        f"{'order':>5}  {'pin':<14} {'direction':<9} {'edge':<5} {'layer':<6} {'x':>9} {'y':>9} {'width':>6} {'depth':>6}",
    ]
    for order, row in enumerate([by_name[name] for name in WEST] + south, 1):
        lines.append(f"{order:>5}  {row['name']:<14} {row['direction']:<9} {row['edge']:<5} {row['layer']:<6} "
                     f"{row['x']:>9.3f} {row['y']:>9.3f} {row['width']:>6.3f} {row['depth']:>6.3f}")
    return "\n".join(lines) + "\n"


# BROKEN COPIES
def break_rows(kind, rows):
    rows = [dict(row) for row in rows]
    by_name = {row["name"]: row for row in rows}
    if kind == "swap":
        first, second = by_name["tone_data[7]"], by_name["tone_data[8]"]
        first["y"], second["y"] = second["y"], first["y"]
    elif kind == "edge":
        by_name["res_valid"]["edge"] = "south"
    elif kind == "missing":
        rows.remove(by_name["scan_out[3]"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", help="write the pin-order list here")
    parser.add_argument("--break", dest="broken", choices=BREAKS + ("all",),
                        help="check a copy of the pins with this fault, which must fail")
    options = parser.parse_args()

    try:
        layout = read_def_pins(options.layout)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    rows = pin_rows(layout)

    if options.broken is not None:
        missed = 0
        for kind in BREAKS if options.broken == "all" else (options.broken,):
            failures = check_order(break_rows(kind, rows))
            if failures:
                print(f"caught {kind}: {failures[0]}")
            else:
                print(f"FAIL: the pins with fault {kind} pass the check")
                missed += 1
        return 1 if missed else 0

    failures = check_order(rows)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    if options.out:
        Path(options.out).write_text(listing(rows))
    print(f"ok: {len(WEST)} west pins in the baseband's order, {len(SOUTH)} south pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
