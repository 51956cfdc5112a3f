#!/usr/bin/env python3
import argparse
import re
import sys

# Pairs of gates with the same pins, in order of preference. Each gate of a pair becomes the
# other with the same drive. The change shows where the inputs differ (A and B), or where A1
# and A2 agree and differ from B1 (AND-OR-invert and OR-AND-invert).
SWAPS = [("and2", "or2"), ("nand2", "nor2"), ("a21oi", "o21ai")]
COUNTERPART = {}
for rank, (first, second) in enumerate(SWAPS):
    COUNTERPART[first] = (second, rank)
    COUNTERPART[second] = (first, rank)


# LIBERTY
def read_liberty(paths, macro):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        pin_depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.split("/*")[0].strip()
                group = re.match(r'(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "sequential": False, "macro": macro})
                        cell_depth = depth + 1
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                        pin_depth = depth + 1
                    elif kind in ("ff", "latch") and cell is not None:
                        cell["sequential"] = True
                if pin is not None:
                    direction = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if direction:
                        pin["direction"] = direction.group(1)
                    function = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if function and pin["function"] is None:
                        pin["function"] = function.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.=:;\[\]]")


def expand(tokens, widths):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},;":
            index += 1
            continue
        if "'" in token:
            nets.append(None)
            index += 1
            continue
        name = token.rstrip()
        index += 1
        if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
            nets.append(f"{name}[{tokens[index + 1]}]")
            index += 3
        elif index + 4 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == ":":
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            index += 5
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(name)
    return nets


def read_netlist(text):
    instances = []
    widths = {}
    outputs = []
    aliases = []
    for match in re.finditer(r"[^;]*;", text):
        tokens = TOKEN.findall(match.group(0))
        if not tokens or tokens[0] in ("module", "endmodule"):
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            if names[0] == "[":
                for name in names[5:]:
                    if name not in ",;":
                        widths[name.rstrip()] = (int(names[1]), int(names[3]))
                names = names[5:]
            if head == "output":
                outputs.extend(expand(names, widths))
            continue
        if head == "assign":
            equal = tokens.index("=")
            aliases.append((expand(tokens[1:equal], widths), expand(tokens[equal + 1:], widths)))
            continue
        pins = {}
        index = tokens.index("(") + 1
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            end = index + 3
            level = 1
            while level:
                level += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = expand(tokens[index + 3:end - 1], widths)
            index = end
        instances.append({"cell": head, "name": tokens[1].rstrip(), "pins": pins,
                          "offset": match.start()})
    return instances, outputs, aliases


def connect(instances, cells, outputs, aliases):
    drivers = {}
    loads = {}
    for instance in instances:
        if instance["cell"] not in cells:
            sys.exit(f"cell {instance['cell']} of {instance['name']} is in no Liberty file")
        library = cells[instance["cell"]]["pins"]
        for pin, nets in instance["pins"].items():
            for bit, net in enumerate(reversed(nets)):
                if net is None:
                    continue
                if library[pin]["direction"] == "output":
                    drivers[net] = instance
                else:
                    loads.setdefault(net, []).append((instance, pin, bit, len(nets)))
    ports = set(outputs)
    for targets, sources in aliases:
        for target, source in zip(targets, sources):
            if target in ports:
                loads.setdefault(source, []).append((None, target, 0, 1))
    for port in outputs:
        loads.setdefault(port, []).append((None, port, 0, 1))
    return drivers, loads


# QUERY
def plain(name):
    return name.lstrip("\\")


def output_pin(instance, cells):
    library = cells[instance["cell"]]["pins"]
    found = [pin for pin in instance["pins"] if library[pin]["direction"] == "output"]
    return found[0] if len(found) == 1 else None


def is_buffer(instance, cells):
    library = cells[instance["cell"]]["pins"]
    inputs = [pin for pin in library if library[pin]["direction"] == "input"]
    output = output_pin(instance, cells)
    return len(inputs) == 1 and output is not None and library[output]["function"] == inputs[0]


def single_load(net, loads, cells):
    """The one load of net, seen through at most one buffer."""
    sinks = loads.get(net, [])
    if len(sinks) != 1 or sinks[0][0] is None:
        return None
    instance, pin = sinks[0][:2]
    if is_buffer(instance, cells):
        sinks = loads.get(instance["pins"][output_pin(instance, cells)][0], [])
        if len(sinks) != 1 or sinks[0][0] is None:
            return None
        instance, pin = sinks[0][:2]
    return instance, pin


def compared_pin(net, loads, cells, seen):
    """An SRAM input or output port that net reaches through buffers alone."""
    if net in seen:
        return None
    seen.add(net)
    for instance, pin, bit, width in loads.get(net, []):
        if instance is None:
            return f"port {pin}"
        if cells[instance["cell"]]["macro"] and "CLK" not in pin:
            return f"{plain(instance['name'])} {pin}" + (f"[{bit}]" if width > 1 else "")
        if is_buffer(instance, cells):
            found = compared_pin(instance["pins"][output_pin(instance, cells)][0], loads, cells, seen)
            if found:
                return found
    return None


def find_gates(instances, cells, drivers, loads, scope):
    found = []
    for instance in instances:
        kind = re.match(r"sg13g2_([a-z0-9]+)_(\d+)$", instance["cell"])
        if not plain(instance["name"]).startswith(scope) or not kind or kind.group(1) not in COUNTERPART:
            continue
        other, rank = COUNTERPART[kind.group(1)]
        other = f"sg13g2_{other}_{kind.group(2)}"
        if other not in cells or set(cells[other]["pins"]) != set(cells[instance["cell"]]["pins"]):
            continue

        # every input driven, by different nets and not by tie cells
        library = cells[instance["cell"]]["pins"]
        inputs = [nets[0] for pin, nets in instance["pins"].items() if library[pin]["direction"] == "input"]
        if None in inputs or len(set(inputs)) != len(inputs):
            continue
        if any(net not in drivers or drivers[net]["cell"].startswith("sg13g2_tie") for net in inputs):
            continue

        # output to one flop's D, its Q to a compared pin
        sink = single_load(instance["pins"][output_pin(instance, cells)][0], loads, cells)
        if sink is None or sink[1] != "D" or not cells[sink[0]["cell"]]["sequential"]:
            continue
        flop = sink[0]
        reached = compared_pin(flop["pins"].get("Q", [None])[0], loads, cells, set())
        if reached:
            found.append((rank, instance, other, flop, reached))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("changed")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--scope", default="u_ingest/")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty, False)
    cells.update(read_liberty(arguments.macro_liberty, True))
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Comments are blanked, not removed, so that offsets still point into the text.
    bare = re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: " " * len(comment.group(0)), text, flags=re.S)
    instances, outputs, aliases = read_netlist(bare)
    drivers, loads = connect(instances, cells, outputs, aliases)

    found = find_gates(instances, cells, drivers, loads, arguments.scope)
    if not found:
        print(f"no gate of {arguments.scope} fits the rule in {arguments.netlist}")
        return 1
    _, gate, other, flop, reached = min(found, key=lambda entry: entry[0])

    offset = bare.index(gate["cell"], gate["offset"])
    with open(arguments.changed, "w") as handle:
        handle.write(text[:offset] + other + text[offset + len(gate["cell"]):])

    print(f"{len(found)} gates of {arguments.scope} fit the rule")
    print(f"changed: {plain(gate['name'])} {gate['cell']} -> {other}")
    print(f"feeds: {plain(flop['name'])} ({flop['cell']}) D, whose Q reaches {reached}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
