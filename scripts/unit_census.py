import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff"}
ADDER_TYPES = {"$add", "$sub", "$neg", "$alu", "$macc"}
COMPARATOR_TYPES = {"$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$eqx", "$nex"}
MUX_TYPES = {"$mux", "$pmux", "$bmux", "$demux"}
SHIFT_TYPES = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}

CELL_KINDS = ["flops", "clock gates", "buffers, inverters", "multiplexers", "XOR, XNOR", "adders",
              "other logic", "ties"]

UNIT_NAMES = {
    "fpe_root": "Rooting engine",
    "fpe_mrf": "Matrix register file",
    "fpe_cov": "Covariance builder",
    "fpe_ingest": "Tone ingest",
    "fpe_sched": "Sweep scheduler",
    "fpe_select": "First-path selector",
    "fpe_out": "Result output",
    "fpe_pkt_dec": "Packet decoder",
    "fpe_ctrl": "Slot control",
    "fpe_lane": "Rotator lane, one of two",
    "fpe_solver": "Solver",
}

# Planned cells of the architecture at four lanes, per unit
PLANNED = {"fpe_pkt_dec": 2000, "fpe_ingest": 8000, "fpe_cov": 13000, "fpe_mrf": 9000, "fpe_sched": 3000,
           "fpe_lane": 25000, "fpe_root": 12000, "fpe_select": 3000, "fpe_out": 1000}


def base_name(module):
    return re.split(r"__|\$", module.lstrip("\\"))[0]


def cell_kind(cell):
    name = cell.removeprefix("sg13g2_")
    if re.match(r"(s?df|dl[hl])", name):
        return "flops"
    if re.match(r"s?lgcp", name):
        return "clock gates"
    if re.match(r"(buf|inv|dlygate)_", name):
        return "buffers, inverters"
    if name.startswith("mux"):
        return "multiplexers"
    if re.match(r"x(n)?or", name):
        return "XOR, XNOR"
    if re.match(r"(fa|ha)_", name):
        return "adders"
    if name.startswith("tie"):
        return "ties"
    return "other logic"


# MAPPED CELLS
def read_cell_report(log_name):
    """Local cells and submodules of every module in a synthesis log's cell usage report."""
    modules = {}
    module = None
    for line in open(log_name):
        found = re.match(r"=== (.+) ===", line)
        if found:
            module = None if found.group(1) == "design hierarchy" else found.group(1)
            if module:
                modules[module] = {"cells": Counter(), "area": Counter(), "submodules": Counter()}
            continue
        if module is None:
            continue
        found = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if found and found.group(3) != "cells":
            modules[module]["cells"][found.group(3)] += int(found.group(1))
            modules[module]["area"][found.group(3)] += float(found.group(2))
            continue
        found = re.match(r"\s+(\d+)\s+-\s+(\S+)\s*$", line)
        if found and found.group(2) not in ("ports", "submodules"):
            modules[module]["submodules"][found.group(2)] += int(found.group(1))
    return modules


def fold_cells(modules, top, groups):
    """Cells of each group of modules below top, each module counted in its nearest group."""
    result = defaultdict(lambda: {"cells": Counter(), "area": Counter()})

    def walk(module, group, count):
        entry = modules[module]
        group = base_name(module) if base_name(module) in groups else group
        for cell, number in entry["cells"].items():
            if not cell.startswith(("sg13g2_", "RM_")):
                continue
            result[group]["cells"][cell] += number * count
            result[group]["area"][cell] += entry["area"][cell] * count
        for child, number in entry["submodules"].items():
            walk(child, group, count * number)

    walk(top, base_name(top), 1)
    return result


def kinds(cells):
    summary = Counter()
    for cell, number in cells.items():
        if cell.startswith("sg13g2_"):
            summary[cell_kind(cell)] += number
    return summary


def unit_cells(work, unit, keep):
    modules = read_cell_report(os.path.join(work, unit + ".log"))
    top = unit
    groups = set(keep) | {unit}
    folded = fold_cells(modules, top, groups)
    total = {"cells": Counter(), "area": Counter()}
    for entry in folded.values():
        total["cells"].update(entry["cells"])
        total["area"].update(entry["area"])
    return folded, total


def module_totals(log_name):
    """Cells and area of each kept module of a whole-design synthesis, its own submodules included."""
    modules = read_cell_report(log_name)
    totals = {}
    for module in modules:
        folded = fold_cells(modules, module, set())
        cells = sum(sum(entry["cells"].values()) for entry in folded.values())
        area = sum(sum(entry["area"].values()) for entry in folded.values())
        totals[module] = (cells, area)
    return totals


# RTL OPERATORS
YOSYS_SCRIPT = """read_liberty -lib {library}
read_slang --keep-hierarchy --ignore-assertions --top {unit} {sources}
hierarchy -top {unit}
proc
setattr -set keep 1 t:$*dff* t:$*dlatch*
opt_expr
opt_merge
opt_clean
wreduce
memory
opt_merge
opt_clean
tee -q -o {stat} stat -width
write_json {json}
"""


def run_yosys(work, unit, sources):
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    stat = os.path.join(work, unit + ".stat")
    netlist = os.path.join(work, unit + ".rtl.json")
    script = os.path.join(work, unit + ".ys")
    with open(script, "w") as handle:
        handle.write(YOSYS_SCRIPT.format(library=library, unit=unit, sources=" ".join(sources), stat=stat,
                                         json=netlist))
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(os.path.join(work, unit + ".yosys.log"), "w") as log:
        subprocess.run(["yosys", "-q", "-s", script], stdout=log, stderr=subprocess.STDOUT, env=environment,
                       check=True, timeout=1200)
    return stat, netlist


def read_stat(stat_name):
    """Local cell types with widths of every module in yosys's stat -width output."""
    modules = {}
    module = None
    for line in open(stat_name):
        found = re.match(r"=== (.+) ===", line)
        if found:
            module = None if found.group(1) == "design hierarchy" else found.group(1)
            if module:
                modules[module] = Counter()
            continue
        found = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
        if module and found and not re.match(r"(wires?|wire|public|ports?|port|memories|memory|cells)$",
                                             found.group(2)):
            modules[module][found.group(2)] += int(found.group(1))
    return modules


def operator_summary(types, multipliers):
    summary = {"register bits": 0, "adders": Counter(), "multipliers": Counter(), "comparators": 0,
               "comparator bits": 0, "mux cells": Counter(), "mux bits": 0, "shifts": Counter(),
               "logic bits": 0}
    for name, number in types.items():
        found = re.match(r"(\$[a-z_]+?)(?:_v2)?((?:_\d+)*)$", name)
        if not found:
            continue
        kind = found.group(1)
        widths = [int(width) for width in found.group(2).split("_")[1:]]
        width = widths[0] if widths else 1
        if kind in REGISTER_TYPES:
            summary["register bits"] += number * width
        elif kind in ADDER_TYPES:
            summary["adders"][width] += number
        elif kind == "$mul":
            pass
        elif kind in COMPARATOR_TYPES:
            summary["comparators"] += number
            summary["comparator bits"] += number * width
        elif kind in MUX_TYPES:
            select = widths[1] if len(widths) > 1 else 1
            summary["mux cells"][width] += number
            if kind == "$pmux":
                summary["mux bits"] += number * width * select
            elif kind == "$bmux":
                summary["mux bits"] += number * width * (2 ** select - 1)
            else:
                summary["mux bits"] += number * width
        elif kind in SHIFT_TYPES:
            summary["shifts"][width] += number
        elif kind.startswith("$"):
            summary["logic bits"] += number * width
    summary["multipliers"] = Counter(multipliers)
    return summary


def netlist_facts(netlist_name):
    """Multiplier operand widths and comparators against constants, per module of yosys's JSON netlist."""
    netlist = json.load(open(netlist_name))
    result = {}
    for module, body in netlist["modules"].items():
        products = Counter()
        constant_comparators = 0
        for cell in body.get("cells", {}).values():
            if cell["type"] == "$mul":
                parameters = cell["parameters"]
                products[f"{int(parameters['A_WIDTH'], 2)}x{int(parameters['B_WIDTH'], 2)}"] += 1
            if cell["type"] in COMPARATOR_TYPES:
                operands = [cell["connections"][port] for port in ("A", "B")]
                if any(all(isinstance(bit, str) for bit in operand) for operand in operands):
                    constant_comparators += 1
        result[module] = {"multipliers": products, "constant comparators": constant_comparators}
    return result


def operators(arguments):
    sources = [os.path.abspath(name) for name in json.load(open("design.json"))["files"]]
    for unit in arguments.units:
        stat, netlist = run_yosys(arguments.work, unit, sources)
        types = read_stat(stat)
        facts = netlist_facts(netlist)
        groups = defaultdict(lambda: {"types": Counter(), "multipliers": Counter(), "constant comparators": 0})
        for module, counts in types.items():
            group = base_name(module)
            groups[group]["types"].update(counts)
            if module in facts:
                groups[group]["multipliers"].update(facts[module]["multipliers"])
                groups[group]["constant comparators"] += facts[module]["constant comparators"]
        result = {}
        for group, entry in groups.items():
            summary = operator_summary(entry["types"], entry["multipliers"])
            summary["constant comparators"] = entry["constant comparators"]
            result[group] = {key: (dict(value) if isinstance(value, Counter) else value)
                             for key, value in summary.items()}
        with open(os.path.join(arguments.work, unit + ".operators.json"), "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
        registers = sum(entry["register bits"] for entry in result.values())
        print(f"{unit}: {registers} register bits, {len(result)} module kinds")


# TABLES
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def histogram(counts):
    if not counts:
        return "0"
    total = sum(counts.values())
    parts = ", ".join(f"{count} of {width}"
                      for width, count in sorted(counts.items(), key=lambda item: -int(str(item[0]).split("x")[0])))
    return f"{total} ({parts})"


def make_lists(make_file, kind):
    lists = defaultdict(list)
    for line in open(make_file):
        found = re.match(r"census_" + kind + r"_(\w+) = (.*)", line)
        if found:
            lists[found.group(1)] = found.group(2).split()
    return lists


def tables(arguments):
    keep = make_lists("tools/census.mk", "keep")
    boxes = make_lists("tools/census.mk", "boxes")
    references = [(name, module_totals(log)) for name, log in zip(arguments.reference_name, arguments.reference)]
    summary_rows = []
    outside = None
    shares = []
    outside_area = Counter()
    output = []
    for unit in arguments.units:
        folded, total = unit_cells(arguments.work, unit, keep[unit])
        operators_of = json.load(open(os.path.join(arguments.work, unit + ".operators.json")))
        if boxes[unit]:
            operators_of = {unit: operators_of[unit]}
        groups = [unit] + sorted(group for group in folded if group != unit)
        cell_rows = []
        for group in groups + ["total"]:
            entry = total if group == "total" else folded[group]
            summary = kinds(entry["cells"])
            cell_rows.append([group] + [number(sum(entry["cells"].values()))]
                             + [number(summary[kind]) for kind in CELL_KINDS]
                             + [number(round(sum(entry["area"].values())))])
        flops = Counter({cell: count for cell, count in total["cells"].items()
                         if cell.startswith("sg13g2_") and cell_kind(cell) == "flops"})
        operator_rows = []
        operator_total = Counter()
        for group in sorted(operators_of, key=lambda name: (name != unit, name)):
            entry = operators_of[group]
            if group != unit and not any(entry[key] for key in ("register bits", "adders", "multipliers",
                                                                 "comparators", "mux bits", "shifts")):
                continue
            operator_rows.append([
                group, number(entry["register bits"]),
                histogram({int(width): count for width, count in entry["adders"].items()}),
                histogram(entry["multipliers"]),
                f"{entry['comparators']} ({entry['constant comparators']})",
                number(entry["mux bits"]),
                histogram({int(width): count for width, count in entry["shifts"].items()}),
            ])
            operator_total["register bits"] += entry["register bits"]
            operator_total["adders"] += sum(entry["adders"].values())
            operator_total["multipliers"] += sum(entry["multipliers"].values())
            operator_total["comparators"] += entry["comparators"]
            operator_total["mux bits"] += entry["mux bits"]
            operator_total["shifts"] += sum(entry["shifts"].values())
        if len(operator_rows) > 1:
            operator_rows.append(["total", number(operator_total["register bits"]), operator_total["adders"],
                                  operator_total["multipliers"], operator_total["comparators"],
                                  number(operator_total["mux bits"]), operator_total["shifts"]])

        title = f"{UNIT_NAMES.get(unit, unit)} ({unit})"
        output.append(title + "\n" + "~" * len(title) + "\n")
        output.append(table(["module", "cells"] + CELL_KINDS + ["area um2"], cell_rows) + "\n")
        largest = [cell for cell, _ in total["cells"].most_common() if cell.startswith("sg13g2_")][:4]
        output.append(("Flops by cell: " + ", ".join(f"{cell} {number(count)}" for cell, count in
                                                     sorted(flops.items())) + ". " if flops else "No flops. ")
                      + "Most used cells: " + ", ".join(f"{cell} {number(total['cells'][cell])}" for cell in largest)
                      + ".\n" if largest else "No library cells.\n")
        output.append(table(["module", "register bits", "adders (width)", "multipliers (A x B)", "comparators (constant)",
                             "2:1 mux bits", "shifts (width)"], operator_rows) + "\n")

        cells = sum(total["cells"].values())
        area = sum(total["area"].values())
        flop_area = sum(value for cell, value in total["area"].items()
                        if cell.startswith("sg13g2_") and cell_kind(cell) == "flops")
        shares.append(f"{100 * flop_area / area:.0f}" if area else "-")
        if unit not in ("fpe_lane", "fpe_solver"):
            outside_area["flops"] += flop_area
            outside_area["all"] += area
        values = [cells, round(area), sum(flops.values()), operator_total["register bits"],
                  operator_total["adders"], operator_total["multipliers"], operator_total["mux bits"]]
        for _, totals in references:
            matches = [value for module, value in totals.items() if base_name(module) == unit]
            values.append(matches[0][0] if matches else None)
        values.append(PLANNED.get(unit))
        summary_rows.append([unit] + values)
        if unit not in ("fpe_lane", "fpe_solver"):
            outside = [a + (b or 0) for a, b in zip(outside, values)] if outside else [v or 0 for v in values]

    header = ["unit", "cells alone", "area um2", "flop area %", "flops", "register bits", "adders", "multipliers",
              "2:1 mux bits"]
    header += [f"cells in {name}" for name in arguments.reference_name] + ["plan (4 lanes)"]
    summary_rows.append(["units outside the lanes"] + outside)
    shares.append(f"{100 * outside_area['flops'] / outside_area['all']:.0f}")
    summary_rows = [[row[0]] + ["-" if value is None else number(value) for value in row[1:3]] + [share]
                    + ["-" if value is None else number(value) for value in row[3:]]
                    for row, share in zip(summary_rows, shares)]
    output.insert(0, "Summary\n~~~~~~~\n\n" + table(header, summary_rows) + "\n")
    print("\n".join(output))


def main():
    parser = argparse.ArgumentParser(description="Cells and RTL operators of each unit")
    commands = parser.add_subparsers(dest="command", required=True)
    operator_parser = commands.add_parser("operators")
    operator_parser.add_argument("--work", required=True)
    operator_parser.add_argument("units", nargs="+")
    table_parser = commands.add_parser("tables")
    table_parser.add_argument("--work", required=True)
    table_parser.add_argument("--reference", action="append", default=[])
    table_parser.add_argument("--reference-name", action="append", default=[])
    table_parser.add_argument("units", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "operators":
        operators(arguments)
    else:
        tables(arguments)


if __name__ == "__main__":
    sys.exit(main())
