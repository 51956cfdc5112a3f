#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import sys
import tempfile
from pathlib import Path

from pin_order import read_def_pins

DESIGN = "belper_fpe"
CLOCK = "clk"
TIMED_INPUTS = ("tone_valid", "tone_header", "tone_data", "res_ready", "scan_en", "scan_in")
CLOCKED_OUTPUTS = ("tone_ready", "res_valid", "res_data", "scan_out")
COMPARED_OUTPUT = "res_data[0]"
NOMINAL_VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}

# Figures are read at one point of each table: 0.1 ns on the clock and data pins, and on an
# output the 20 fF of the SDC's load. A timer adds the output pin's own capacitance to that
# load, and so does the lookup here.
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1
OUTPUT_LOAD = 0.020

# The abstract's supply pins, and the layers that it must obstruct over the core
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# A model arc may differ from the flat timing by the tables' interpolation only.
ARC_TOLERANCE = 0.025

BREAKS = ("missing", "lef-pin", "lef-direction", "liberty-pin", "clock", "setup",
          "clock-to-output", "corner-order", "lef-place", "lef-supply", "lef-obstruction",
          "lef-antenna", "arc")
LAYOUT_BREAKS = ("lef-place", "lef-supply", "lef-obstruction", "lef-antenna")


# NETLIST PORTS
def netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{DESIGN}\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        ports[name] = direction
                        continue
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
    return ports


# LEF
def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and len(words) > 1:
            macro = {"name": words[1], "class": None, "size": None}
        elif macro is None:
            continue
        elif key == "PIN" and len(words) > 1:
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}, "antenna": {}}
            pins[words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key == "CLASS" and section is None and len(words) > 1:
            macro["class"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif section == "pin" and key == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and key == "USE":
            pin["use"] = words[1]
        elif section == "pin" and key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pin["antenna"][key] = max(pin["antenna"].get(key, 0.0), float(words[1]))
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section == "pin":
            pin["shapes"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif key == "POLYGON" and section == "pin":
            pin["shapes"].setdefault(layer, []).append(None)
        elif key in ("RECT", "POLYGON") and section == "obs":
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5])
                                                      if key == "RECT" else None)
    return macro, pins, obstructions


def cell_antennas(paths):
    """{master: {pin: (direction, gate area, diffusion area)}} from the cells' LEF files."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = cells.setdefault(words[1], {})
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro.setdefault(words[1], ["INPUT", 0.0, 0.0])
            elif pin is not None and words[0] == "DIRECTION":
                pin[0] = words[1]
            elif pin is not None and words[0] == "ANTENNAGATEAREA":
                pin[1] = max(pin[1], float(words[1]))
            elif pin is not None and words[0] == "ANTENNADIFFAREA":
                pin[2] = max(pin[2], float(words[1]))
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                pin = None
    return cells


# DEF CONNECTIONS
def port_connections(path, ports):
    """{port: [(master, pin)]} of the cells on each port's net, whatever the net is named."""
    masters = {}
    connections = {}
    section = None
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    masters[words[1]] = words[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = []
                    stripped = stripped[len(stripped.split()[1]) + 2:]
                if current is None:
                    continue
                head = re.split(r"\+|;", stripped)[0]
                current += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if "+" in stripped or ";" in stripped:
                    cells = [(masters.get(instance), pin) for instance, pin in current if instance != "PIN"]
                    for instance, pin in current:
                        if instance == "PIN" and pin in ports:
                            connections[pin] = cells
                    current = None
    return connections


def covers(boxes, area):
    return any(box is not None and box[0] <= area[0] + 1e-6 and box[1] <= area[1] + 1e-6
               and box[2] >= area[2] - 1e-6 and box[3] >= area[3] - 1e-6 for box in boxes)


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, name, args, start):
        self.name = name
        self.args = args
        self.start = start
        self.end = start
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def tokens(text):
    for match in TOKEN.finditer(text):
        value = match.group()
        if value.startswith("/*") or value == "\\\n":
            continue
        yield value.strip('"') if value.startswith('"') else value, match.start(), match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def statements(parent):
        nonlocal position
        while position < len(stream):
            word, start, end = stream[position]
            if word == "}":
                parent.end = end
                position += 1
                return
            position += 1
            if position < len(stream) and stream[position][0] == ":":
                parent.attributes[word] = stream[position + 1][0]
                position += 2
                if position < len(stream) and stream[position][0] == ";":
                    position += 1
                continue
            if position < len(stream) and stream[position][0] == "(":
                position += 1
                args = []
                while stream[position][0] != ")":
                    if stream[position][0] != ",":
                        args.append(stream[position][0])
                    position += 1
                position += 1
                if position < len(stream) and stream[position][0] == "{":
                    position += 1
                    group = Group(word, args, start)
                    parent.groups.append(group)
                    statements(group)
                    continue
                parent.complex.setdefault(word, []).append(args)
                if position < len(stream) and stream[position][0] == ";":
                    position += 1
                continue
            if word == ";":
                continue
            raise ValueError(f"unexpected '{word}' at offset {start}")
        parent.end = len(text)

    root = Group("", [], 0)
    statements(root)
    return root


def liberty_pins(cell):
    pins = {}
    for bus in cell.children("bus"):
        members = bus.children("pin")
        for member in members:
            for name in member.args:
                attributes = dict(bus.attributes)
                attributes.update(member.attributes)
                pins[name] = (attributes, bus.children("timing") + member.children("timing"))
        if not members:
            for name in bus.args:
                pins[name] = (bus.attributes, bus.children("timing"))
    for pin in cell.children("pin"):
        for name in pin.args:
            pins[name] = (pin.attributes, pin.children("timing"))
    return pins


def axis(table, templates, number):
    values = table.complex.get(f"index_{number}")
    template = templates.get(table.args[0] if table.args else "scalar")
    variable = template.attributes.get(f"variable_{number}") if template else None
    if values is None and template is not None:
        values = template.complex.get(f"index_{number}")
    if values is None or variable is None:
        return None, None
    return variable, [float(value) for value in values[0][0].split(",")]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and at > points[index + 1]:
        index += 1
    low, high = points[index], points[index + 1]
    share = (at - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    rows = [[float(value) for value in row.split(",")] for row in table.complex["values"][0]]
    first_variable, first = axis(table, templates, 1)
    second_variable, second = axis(table, templates, 2)
    if first is None:
        return rows[0][0]
    if second is None:
        return interpolate(first, rows[0], point[first_variable])
    column = [interpolate(second, row, point[second_variable]) for row in rows]
    return interpolate(first, column, point[first_variable])


POINT = {
    "related_pin_transition": CLOCK_SLEW,
    "input_net_transition": CLOCK_SLEW,
    "constrained_pin_transition": DATA_SLEW,
    "total_output_net_capacitance": OUTPUT_LOAD,
}


def worst(timings, kinds, table_names, templates, pick, point=POINT):
    found = []
    for timing in timings:
        if timing.attributes.get("related_pin") != CLOCK or timing.attributes.get("timing_type") not in kinds:
            continue
        for table_name in table_names:
            for table in timing.children(table_name):
                found.append(table_value(table, templates, point))
    return pick(found) if found else None


def in_group(name, groups):
    return name in groups or name.split("[")[0] in groups


# CHECKS
def check_views(ports, lef_path, liberty_paths, layout=None, arcs=None, quiet=False):
    failures = []

    def say(text):
        if not quiet:
            print(text)

    inputs = sum(1 for direction in ports.values() if direction == "input")
    say(f"netlist: {len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs)")
    for name, path in [("lef", lef_path)] + list(liberty_paths.items()):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            failures.append(f"{name}: view {path} is missing")
    if failures:
        return failures

    macro, pins, obstructions = read_lef(lef_path)
    if macro is None or macro["name"] != DESIGN:
        failures.append(f"lef: no MACRO {DESIGN}")
        return failures
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(pin["use"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND"))
    for name in sorted(set(ports) - set(signal_pins)):
        failures.append(f"lef: port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        failures.append(f"lef: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signal_pins)):
        direction = (signal_pins[name]["direction"] or "none").lower()
        if direction != ports[name]:
            failures.append(f"lef: pin {name} is {direction}, the netlist's port is {ports[name]}")
        if not signal_pins[name]["shapes"]:
            failures.append(f"lef: pin {name} has no shape on a layer")
    if "POWER" not in supplies or "GROUND" not in supplies:
        failures.append("lef: no power or no ground pin")
    if not obstructions:
        failures.append("lef: no obstructions")
    layers = sorted({layer for pin in signal_pins.values() for layer in pin["shapes"]})
    say(f"lef: {macro['class']} {macro['size'][0]} x {macro['size'][1]} um, {len(signal_pins)} signal pins "
        f"on {' '.join(layers)}, {len(supplies)} supply pins, obstructions on {len(obstructions)} layers")
    if layout is not None:
        failures += check_abstract(pins, obstructions, layout, say)

    clock_to_output = {}
    for corner, path in liberty_paths.items():
        try:
            library = parse_liberty(Path(path).read_text()).children("library")[0]
        except (ValueError, IndexError) as error:
            failures.append(f"{corner}: {path} does not parse ({error})")
            continue
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
        if not cells:
            failures.append(f"{corner}: no cell {DESIGN}")
            continue
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        if corner in NOMINAL_VOLTAGE and not math.isclose(voltage, NOMINAL_VOLTAGE[corner], abs_tol=0.005):
            failures.append(f"{corner}: nominal voltage {voltage} V, the corner's is {NOMINAL_VOLTAGE[corner]} V")
        pins_found = liberty_pins(cells[0])
        for name in sorted(set(ports) - set(pins_found)):
            failures.append(f"{corner}: port {name} has no pin")
        for name in sorted(set(pins_found) - set(ports)):
            failures.append(f"{corner}: pin {name} is no port of the netlist")
        for name in sorted(set(ports) & set(pins_found)):
            direction = pins_found[name][0].get("direction")
            if direction != ports[name]:
                failures.append(f"{corner}: pin {name} is {direction}, the netlist's port is {ports[name]}")
        if CLOCK not in pins_found or pins_found[CLOCK][0].get("clock") != "true":
            failures.append(f"{corner}: no clock pin {CLOCK}")

        setup = {}
        hold = {}
        late = {}
        for name, (attributes, timings) in pins_found.items():
            if ports.get(name) == "input" and in_group(name, TIMED_INPUTS):
                tables = ("rise_constraint", "fall_constraint")
                setup[name] = worst(timings, ("setup_rising",), tables, templates, max)
                hold[name] = worst(timings, ("hold_rising",), tables, templates, max)
                if setup[name] is None:
                    failures.append(f"{corner}: input {name} has no setup arc to {CLOCK}")
                if hold[name] is None:
                    failures.append(f"{corner}: input {name} has no hold arc to {CLOCK}")
            if ports.get(name) == "output" and in_group(name, CLOCKED_OUTPUTS):
                load = OUTPUT_LOAD + float(attributes.get("capacitance", 0))
                point = dict(POINT, total_output_net_capacitance=load)
                late[name] = worst(timings, ("rising_edge",), ("cell_rise", "cell_fall"), templates, max, point)
                if late[name] is None:
                    failures.append(f"{corner}: output {name} has no clock-to-output arc from {CLOCK}")
        clock_to_output[corner] = late.get(COMPARED_OUTPUT)

        def figure(values, name):
            value = values.get(name)
            return "none" if value is None else f"{value:.3f} ns"

        say(f"{corner}: {len(pins_found)} pins, nominal {voltage} V, "
            f"clock-to-output res_valid {figure(late, 'res_valid')}, {COMPARED_OUTPUT} {figure(late, COMPARED_OUTPUT)}, "
            f"setup tone_valid {figure(setup, 'tone_valid')}, hold tone_valid {figure(hold, 'tone_valid')}")

    if arcs is not None:
        failures += check_arcs(liberty_paths, arcs, say)

    slow = clock_to_output.get("slow")
    fast = clock_to_output.get("fast")
    if slow is None or fast is None:
        failures.append(f"clock-to-output of {COMPARED_OUTPUT} is missing at the slow or the fast corner")
    elif not fast < slow:
        failures.append(f"clock-to-output of {COMPARED_OUTPUT} is {fast:.3f} ns at the fast corner, "
                        f"not under the slow corner's {slow:.3f} ns")
    return failures


# ABSTRACT AGAINST THE LAYOUT
def rounded(box):
    return None if box is None else tuple(round(value, 3) for value in box)


def check_abstract(pins, obstructions, layout, say):
    failures = []
    core = layout["core"]
    for name, pin in sorted(pins.items()):
        placed = layout["pins"].get(name)
        if placed is None:
            failures.append(f"lef: pin {name} is not in the layout")
            continue
        drawn = {(layer, rounded(box)) for layer, boxes in pin["shapes"].items() for box in boxes}
        laid = {(layer, rounded(box)) for layer, box in placed["shapes"]}
        if drawn != laid:
            extra = sorted(drawn - laid, key=str)[:1] or sorted(laid - drawn, key=str)[:1]
            failures.append(f"lef: pin {name} has {len(drawn)} shapes, the layout {len(laid)}, "
                            f"and they differ at {extra[0][0]} {extra[0][1]}")
    for supply in ("POWER", "GROUND"):
        for name, pin in sorted(pins.items()):
            if pin["use"] == supply and set(pin["shapes"]) != {SUPPLY_LAYER}:
                failures.append(f"lef: supply pin {name} lies on {' '.join(sorted(pin['shapes']))}, "
                                f"not on {SUPPLY_LAYER} alone")
    for layer in OBSTRUCTED_LAYERS:
        if not covers(obstructions.get(layer, []), core):
            failures.append(f"lef: the obstructions on {layer} do not cover the core {core}")

    # Antenna figures must add up to the cells on each port's net.
    cells = layout["cells"]
    checked = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        gate = diffusion = 0.0
        for master, cell_pin in layout["connections"].get(name, []):
            direction, gate_area, diffusion_area = cells.get(master, {}).get(cell_pin, ("INPUT", 0.0, 0.0))
            gate += gate_area if direction == "INPUT" else 0.0
            diffusion += diffusion_area
        for key, wanted in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diffusion)):
            given = pin["antenna"].get(key)
            if wanted > 0 and given is None:
                failures.append(f"lef: pin {name} has no {key}, its cells give {wanted:.4f} um2")
            elif wanted > 0 and not math.isclose(given, wanted, rel_tol=0.01):
                failures.append(f"lef: pin {name} has {key} {given:.4f} um2, its cells give {wanted:.4f} um2")
            elif wanted == 0 and given:
                failures.append(f"lef: pin {name} has {key} {given:.4f} um2, but no cell on its net has one")
        direction = (pin["direction"] or "").upper()
        if direction == "INPUT" and gate == 0 or direction == "OUTPUT" and diffusion == 0:
            failures.append(f"lef: the cells on {direction.lower()} {name} give it no antenna figure")
        checked += 1
    say(f"lef: pins and supplies as placed, obstructions over the core on {' '.join(OBSTRUCTED_LAYERS)}, "
        f"antenna figures of {checked} signal pins as their cells give")
    return failures


# MODEL AGAINST FLAT TIMING
def read_arcs(path):
    """{(label, port, kind): ns} and the table point from the flat timing log."""
    found = {}
    point = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "arc":
            found[(words[1], words[2], words[3])] = float(words[4])
        elif len(words) == 5 and words[0] == "point":
            point = {"slew": float(words[2]), "load": float(words[4])}
    return found, point


def model_arcs(path, port, point):
    library = parse_liberty(Path(path).read_text()).children("library")[0]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cell = [cell for cell in library.children("cell") if cell.args == [DESIGN]][0]
    attributes, timings = liberty_pins(cell)[port]
    where = {
        "related_pin_transition": point["slew"],
        "input_net_transition": point["slew"],
        "constrained_pin_transition": point["slew"],
        "total_output_net_capacitance": point["load"] + float(attributes.get("capacitance", 0)),
    }
    found = {}
    constraints = ("rise_constraint", "fall_constraint")
    delays = ("cell_rise", "cell_fall")
    found["setup"] = worst(timings, ("setup_rising",), constraints, templates, max, where)
    found["hold"] = worst(timings, ("hold_rising",), constraints, templates, max, where)
    late = [timing for timing in timings if "sdf_cond" not in timing.attributes]
    early = [timing for timing in timings if "sdf_cond" in timing.attributes]
    found["late"] = worst(late, ("rising_edge",), delays, templates, max, where)
    found["early"] = worst(early, ("rising_edge",), delays, templates, min, where)
    return found


def check_arcs(liberty_paths, logs, say):
    failures = []
    say(f"{'corner':<6} {'port':<12} {'arc':<6} {'model':>8} {'flat':>8} {'nominal':>8} {'model - flat':>12}")
    for corner, log in logs.items():
        if not Path(log).is_file():
            failures.append(f"{corner}: flat timing log {log} is missing")
            continue
        flat, point = read_arcs(log)
        if point is None or not flat:
            failures.append(f"{corner}: {log} holds no arcs")
            continue
        for port in sorted({port for _, port, _ in flat}):
            try:
                model = model_arcs(liberty_paths[corner], port, point)
            except (KeyError, IndexError, ValueError):
                failures.append(f"{corner}: the model has no pin {port} to compare")
                continue
            for kind in ("setup", "hold", "late", "early"):
                if ("ocv", port, kind) not in flat:
                    continue
                # Setup and hold carry the OCV, and clock-to-output is nominal.
                reference = flat[("ocv" if kind in ("setup", "hold") else "nominal", port, kind)]
                if model[kind] is None:
                    failures.append(f"{corner}: the model of {port} has no {kind} arc")
                    continue
                difference = model[kind] - reference
                say(f"{corner:<6} {port:<12} {kind:<6} {model[kind]:8.4f} {flat[('ocv', port, kind)]:8.4f} "
                    f"{flat[('nominal', port, kind)]:8.4f} {difference:12.4f}")
                if abs(difference) > ARC_TOLERANCE:
                    failures.append(f"{corner}: {kind} of {port} is {model[kind]:.4f} ns in the model and "
                                    f"{reference:.4f} ns in the flat timing")
    return failures


# BROKEN COPIES
def remove_span(text, group):
    return text[:group.start] + text[group.end:]


def liberty_pin_group(text, name):
    library = parse_liberty(text).children("library")[0]
    cell = [cell for cell in library.children("cell") if cell.args == [DESIGN]][0]
    for group in cell.groups:
        for pin in [group] + group.children("pin"):
            if pin.name == "pin" and name in pin.args:
                return pin
    raise ValueError(f"no pin {name}")


def break_views(kind, lef_path, liberty_paths, folder):
    lef = Path(folder) / Path(lef_path).name
    shutil.copy(lef_path, lef)
    views = {}
    for corner, path in liberty_paths.items():
        views[corner] = Path(folder) / Path(path).name
        shutil.copy(path, views[corner])

    def edit(path, change):
        path.write_text(change(path.read_text()))

    if kind == "missing":
        views["fast"].unlink()
    elif kind == "lef-pin":
        edit(lef, lambda text: re.sub(r"\n  PIN res_data\[0\]\n.*?\n  END res_data\[0\]\n", "\n", text, flags=re.S))
    elif kind == "lef-direction":
        edit(lef, lambda text: re.sub(r"(PIN tone_valid\n\s+DIRECTION )INPUT", r"\1OUTPUT", text))
    elif kind == "liberty-pin":
        edit(views["slow"], lambda text: remove_span(text, liberty_pin_group(text, "tone_data[5]")))
    elif kind == "clock":
        def drop_clock(text):
            pin = liberty_pin_group(text, CLOCK)
            body = re.sub(r"\n\s*clock : true;", "", text[pin.start:pin.end], count=1)
            return text[:pin.start] + body + text[pin.end:]
        edit(views["typ"], drop_clock)
    elif kind == "setup":
        def drop_setup(text):
            pin = liberty_pin_group(text, "tone_valid")
            for timing in reversed(pin.children("timing")):
                if timing.attributes.get("timing_type") == "setup_rising":
                    text = remove_span(text, timing)
            return text
        edit(views["fast"], drop_setup)
    elif kind == "clock-to-output":
        def drop_arcs(text):
            pin = liberty_pin_group(text, "res_valid")
            for timing in reversed(pin.children("timing")):
                if timing.attributes.get("timing_type") == "rising_edge":
                    text = remove_span(text, timing)
            return text
        edit(views["slow"], drop_arcs)
    elif kind == "corner-order":
        def slower(text):
            pin = liberty_pin_group(text, COMPARED_OUTPUT)
            body = re.sub(r"\d+\.\d+", lambda number: f"{float(number.group()) + 10:.5f}",
                          text[pin.start:pin.end])
            return text[:pin.start] + body + text[pin.end:]
        edit(views["fast"], slower)
    elif kind == "lef-place":
        def shift(text):
            pin = re.search(r"\n  PIN tone_valid\n.*?\n  END tone_valid\n", text, re.S)
            body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
                          lambda box: f"RECT  {box.group(1)} {float(box.group(2)) + 0.42:.3f} "
                                      f"{box.group(3)} {float(box.group(4)) + 0.42:.3f}", pin.group())
            return text[:pin.start()] + body + text[pin.end():]
        edit(lef, shift)
    elif kind == "lef-supply":
        edit(lef, lambda text: re.sub(r"(PIN VDD\n(?:.*\n)*?\s+LAYER )TopMetal1", r"\1Metal5", text, count=1))
    elif kind == "lef-obstruction":
        edit(lef, lambda text: re.sub(r"(\n  OBS\n(?:.*\n)*?)    LAYER Metal3 ;\n(?:     RECT.*\n)+", r"\1", text))
    elif kind == "lef-antenna":
        edit(lef, lambda text: re.sub(r"(PIN tone_valid\n(?:.*\n)*?)\s+ANTENNAGATEAREA .*\n", r"\1", text, count=1))
    elif kind == "arc":
        def later(text):
            pin = liberty_pin_group(text, "tone_valid")
            for timing in reversed(pin.children("timing")):
                if timing.attributes.get("timing_type") == "setup_rising":
                    body = re.sub(r"\d+\.\d+", lambda number: f"{float(number.group()) + 0.1:.5f}",
                                  text[timing.start:timing.end])
                    text = text[:timing.start] + body + text[timing.end:]
            return text
        edit(views["slow"], later)
    return lef, views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--def", dest="layout", help="the routed layout, to hold the abstract to")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--arcs", action="append", default=[], metavar="CORNER=LOG",
                        help="arcs of the flat timing, to hold the model to")
    parser.add_argument("--break", dest="broken", choices=BREAKS + ("all",),
                        help="check a copy of the views with this fault, which must fail")
    options = parser.parse_args()

    liberty_paths = dict(item.split("=", 1) for item in options.liberty)
    arcs = dict(item.split("=", 1) for item in options.arcs) or None
    if not Path(options.netlist).is_file():
        print(f"FAIL: netlist {options.netlist} is missing")
        return 1
    ports = netlist_ports(options.netlist)
    if not ports:
        print(f"FAIL: no ports of {DESIGN} in {options.netlist}")
        return 1
    layout = None
    if options.layout:
        if not options.cell_lef:
            print("FAIL: the abstract is held to the layout only with the cells' LEF")
            return 1
        try:
            layout = read_def_pins(options.layout)
            layout["connections"] = port_connections(options.layout, set(ports))
            layout["cells"] = cell_antennas(options.cell_lef)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1

    if options.broken is None:
        failures = check_views(ports, options.lef, liberty_paths, layout, arcs)
        for failure in failures:
            print(f"FAIL: {failure}")
        if not failures:
            print("ok: LEF and Liberty views agree with the netlist" + (", the layout" if layout else "")
                  + (" and the flat timing" if arcs else ""))
        return 1 if failures else 0

    missed = 0
    kinds = BREAKS if options.broken == "all" else (options.broken,)
    for kind in kinds:
        if kind in LAYOUT_BREAKS and layout is None or kind == "arc" and arcs is None:
            print(f"FAIL: fault {kind} needs the layout and the flat timing to be given")
            missed += 1
            continue
        with tempfile.TemporaryDirectory() as folder:
            lef, views = break_views(kind, options.lef, liberty_paths, folder)
            failures = check_views(ports, lef, views, layout, arcs, quiet=True)
        if failures:
            print(f"caught {kind}: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        else:
            print(f"FAIL: the views with fault {kind} pass the check")
            missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
