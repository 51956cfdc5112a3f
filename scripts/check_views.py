#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import sys
import tempfile
from pathlib import Path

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

BREAKS = ("missing", "lef-pin", "lef-direction", "liberty-pin", "clock", "setup",
          "clock-to-output", "corner-order")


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
    obstructions = set()
    pin = None
    section = None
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
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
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
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key in ("RECT", "POLYGON") and section == "pin":
            pin["shapes"][layer] = pin["shapes"].get(layer, 0) + 1
        elif key in ("RECT", "POLYGON") and section == "obs":
            obstructions.add(layer)
    return macro, pins, obstructions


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
def check_views(ports, lef_path, liberty_paths, quiet=False):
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

    slow = clock_to_output.get("slow")
    fast = clock_to_output.get("fast")
    if slow is None or fast is None:
        failures.append(f"clock-to-output of {COMPARED_OUTPUT} is missing at the slow or the fast corner")
    elif not fast < slow:
        failures.append(f"clock-to-output of {COMPARED_OUTPUT} is {fast:.3f} ns at the fast corner, "
                        f"not under the slow corner's {slow:.3f} ns")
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
    return lef, views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--break", dest="broken", choices=BREAKS + ("all",),
                        help="check a copy of the views with this fault, which must fail")
    options = parser.parse_args()

    liberty_paths = dict(item.split("=", 1) for item in options.liberty)
    if not Path(options.netlist).is_file():
        print(f"FAIL: netlist {options.netlist} is missing")
        return 1
    ports = netlist_ports(options.netlist)
    if not ports:
        print(f"FAIL: no ports of {DESIGN} in {options.netlist}")
        return 1

    if options.broken is None:
        failures = check_views(ports, options.lef, liberty_paths)
        for failure in failures:
            print(f"FAIL: {failure}")
        if not failures:
            print("ok: LEF and Liberty views agree with the netlist")
        return 1 if failures else 0

    missed = 0
    kinds = BREAKS if options.broken == "all" else (options.broken,)
    for kind in kinds:
        with tempfile.TemporaryDirectory() as folder:
            lef, views = break_views(kind, options.lef, liberty_paths, folder)
            failures = check_views(ports, lef, views, quiet=True)
        if failures:
            print(f"caught {kind}: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        else:
            print(f"FAIL: the views with fault {kind} pass the check")
            missed += 1
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
