import argparse
import math
import os
import re
import sys
from collections import Counter

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Plain flop and its scan twin, as the scan swap after the floorplan takes them. The reset
# synchroniser stays plain.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_EXCLUDED = re.compile(r"^u_rst_sync[./]")

# One spare group: two inverters, NAND2 and NOR2 gates, a buffer, a flop and its two ties.
SPARE_GROUP = {
    "sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_buf_2": 1,
    "sg13g2_dfrbp_1": 1, "sg13g2_tielo": 1, "sg13g2_tiehi": 1,
}
SPARE_COLUMNS = 7
SPARE_ROWS = 10

SRAM_SPACING = 20.0  # two halos
SRAM_CORRIDOR = 100.0
SRAM_PASSAGE = 100.0

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_MARGIN_X = 10.08  # 21 sites, as 1.0
CORE_MARGIN_Y = 11.34  # 3 rows, as 1.0


def read_lef_sizes(paths):
    """Area and width of every macro."""
    sizes = {}
    widths = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = float(fields[1]) * float(fields[3])
                    widths[name] = float(fields[1])
                    name = None
    return sizes, widths


def read_netlist(path):
    """Instances of each module, as (master, instance name) pairs."""
    modules = {}
    current = None
    statement = ""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def flatten(modules, top):
    """Count every leaf master, and the scan candidates among the flops, over the hierarchy."""
    masters = Counter()
    scan = Counter()

    def walk(module, prefix):
        for master, name in modules[module]:
            path = prefix + name
            if master in modules:
                walk(master, path + "/")
                continue
            masters[master] += 1
            if master in SCAN_TWINS and not SCAN_EXCLUDED.match(path):
                scan[master] += 1

    walk(top, "")
    return masters, scan


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description="Core and die from a synthesized netlist at the starting utilisation.")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--top", default="belper_fpe")
    parser.add_argument("--utilisation", type=float, default=63.0, help="percent")
    parser.add_argument("--aspect", type=float, default=1.5, help="core height over width")
    parser.add_argument("--spare-groups", type=int, default=SPARE_COLUMNS * SPARE_ROWS,
                        help="spare groups to reserve (0 sizes the core as 1.0's was, without them)")
    parser.add_argument("--cell-area", type=float,
                        help="cell area with scan flops in um2, in place of a netlist (SRAMs as 1.0's)")
    parser.add_argument("--expect-core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fail unless the core comes within one site and one row of this")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_DIR, "lef", name) for name in
             ("RM_IHPSG13_1P_256x64_c2_bm_bist.lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
    sizes, widths = read_lef_sizes(lefs)
    group_area = sum(count * sizes[master] for master, count in SPARE_GROUP.items())
    spare_area = args.spare_groups * group_area

    # CELL AND SRAM AREA
    if args.cell_area is not None:
        cells = 0
        cell_area = args.cell_area
        scan = Counter()
        scan_delta = 0.0
        macros = 10
        macro_area = 4 * sizes["RM_IHPSG13_1P_256x64_c2_bm_bist"] + 6 * sizes["RM_IHPSG13_1P_256x32_c2_bm_bist"]
    elif args.netlist:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            sys.exit(f"outline: no module {args.top} in {args.netlist}")
        masters, scan = flatten(modules, args.top)
        unknown = sorted(master for master in masters if master not in sizes)
        if unknown:
            sys.exit(f"outline: no LEF size for {', '.join(unknown)}")
        sram = [master for master in masters if master.startswith("RM_IHPSG13")]
        macros = sum(masters[master] for master in sram)
        macro_area = sum(masters[master] * sizes[master] for master in sram)
        cells = sum(count for master, count in masters.items() if master not in sram)
        cell_area = sum(count * sizes[master] for master, count in masters.items() if master not in sram)
        scan_delta = sum(count * (sizes[SCAN_TWINS[master]] - sizes[master]) for master, count in scan.items())
    else:
        sys.exit("outline: give a netlist or --cell-area")
    if macros != 10:
        sys.exit(f"outline: {macros} SRAMs in the netlist, not 10")

    # OUTLINE
    total = cell_area + scan_delta + spare_area + macro_area
    core_area = total * 100.0 / args.utilisation
    width = snap_up(math.sqrt(core_area / args.aspect), SITE_WIDTH)
    height = snap_up(width * args.aspect, ROW_HEIGHT)
    die_width = width + 2 * CORE_MARGIN_X
    die_height = height + 2 * CORE_MARGIN_Y

    print(f"cells            {cells:10d}  {cell_area:12.0f} um2")
    print(f"scan swap        {sum(scan.values()):10d}  {scan_delta:+12.0f} um2  "
          + ", ".join(f"{count} {master}" for master, count in sorted(scan.items())))
    print(f"spare cells      {args.spare_groups * sum(SPARE_GROUP.values()):10d}  {spare_area:12.0f} um2  "
          f"{args.spare_groups} groups of {group_area:.1f} um2")
    print(f"SRAMs            {macros:10d}  {macro_area:12.0f} um2")
    print(f"total                        {total:12.0f} um2")
    print(f"core at {args.utilisation:.0f}%       {core_area:12.0f} um2, unsnapped width "
          f"{math.sqrt(core_area / args.aspect):.2f} um")
    print(f"core {width:.2f} x {height:.2f} um ({round(width / SITE_WIDTH)} sites, {round(height / ROW_HEIGHT)} rows), "
          f"utilisation {100 * total / (width * height):.2f}%")
    print(f"die  {die_width:.2f} x {die_height:.2f} um")
    print(f"DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}")
    print(f"CORE_AREA = {CORE_MARGIN_X:.2f} {CORE_MARGIN_Y:.2f} {CORE_MARGIN_X + width:.2f} {CORE_MARGIN_Y + height:.2f}")

    # SRAM ROWS
    # The raw rows stand against the east edge, and the product rows start at the same x with
    # their last SRAM against the east edge (the floorplan's macro script).
    wide = widths["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    narrow = widths["RM_IHPSG13_1P_256x32_c2_bm_bist"]
    raw_row = 2 * wide + SRAM_SPACING
    corridor = width - raw_row
    passage = raw_row - 3 * narrow - SRAM_SPACING
    print(f"SRAM rows: raw row {raw_row:.2f} um, west corridor {corridor:.1f} um, passage {passage:.1f} um "
          f"(core width {raw_row + SRAM_CORRIDOR:.2f} um at least)")
    status = 0
    if corridor < SRAM_CORRIDOR or passage < SRAM_PASSAGE:
        print(f"FAIL: the SRAM rows need a corridor and a passage of {SRAM_CORRIDOR:.0f} um each")
        status = 1

    if args.expect_core:
        expected_width, expected_height = args.expect_core
        off_width = abs(width - expected_width)
        off_height = abs(height - expected_height)
        if off_width > SITE_WIDTH + 1e-6 or off_height > ROW_HEIGHT + 1e-6:
            print(f"FAIL: core differs from {expected_width:.2f} x {expected_height:.2f} um by "
                  f"{off_width:.2f} x {off_height:.2f} um, more than a site or a row")
            sys.exit(1)
        print(f"ok: core within a site and a row of {expected_width:.2f} x {expected_height:.2f} um "
              f"({off_width:.2f} x {off_height:.2f} um off)")
    sys.exit(status)


if __name__ == "__main__":
    main()
