#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL_MODELS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
              "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.MULTILINE)
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
PERIOD_NS = 40
RESET_CYCLES = 4
SETTLE_CYCLES = 4
RESET = "rst_n"
BREAKS = ["swap", "length", "scan-out", "invert", "open", "short", "unknown"]


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--build", default=str(ROOT / "build" / "scanshift"))
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--snapshots", type=int, default=64, help="cycles at which every flop is read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    parser.add_argument("--break", dest="fault", choices=BREAKS,
                        help="damage a copy of the description or netlist, to show that the check fails")
    return parser.parse_args()


# NETLIST AND DESCRIPTION

def instances(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        token = match.group(2)
        name = token[1:] if token.startswith("\\") else token
        cells[name] = (match.group(1), token)
    return cells


def ports(text):
    widths = {}
    header = text[:text.find(" wire ")]
    for match in PORT.finditer(header):
        direction, high, low, name = match.groups()
        widths[name] = (direction, int(high) + 1 if high is not None else 0)
    return widths


def port_bit(name, widths, direction):
    match = BIT.match(name or "")
    if not match:
        return None
    base, index = match.group(1), int(match.group(2))
    if base not in widths or widths[base][0] != direction or index >= widths[base][1]:
        return None
    return base, index


def check_description(description, cells, widths):
    faults = []
    chains = description.get("chains", [])
    if not chains:
        faults.append("the description lists no chains")
    seen_in, seen_out, owner = {}, {}, {}
    for chain in chains:
        label = f"chain {chain.get('chain')}"
        scan_in = port_bit(chain.get("scan_in"), widths, "input")
        scan_out = port_bit(chain.get("scan_out"), widths, "output")
        if scan_in is None:
            faults.append(f"{label}: scan_in {chain.get('scan_in')} is not an input bit of the netlist")
        elif scan_in in seen_in:
            faults.append(f"{label}: {chain['scan_in']} is also the scan_in of chain {seen_in[scan_in]}")
        else:
            seen_in[scan_in] = chain.get("chain")
        if scan_out is None:
            faults.append(f"{label}: scan_out {chain.get('scan_out')} is not an output bit of the netlist")
        elif scan_out in seen_out:
            faults.append(f"{label}: {chain['scan_out']} is also the scan_out of chain {seen_out[scan_out]}")
        else:
            seen_out[scan_out] = chain.get("chain")
        flops = chain.get("flops", [])
        if chain.get("length") != len(flops):
            faults.append(f"{label}: length {chain.get('length')} but {len(flops)} flops listed")
        for name in flops:
            if name not in cells:
                faults.append(f"{label}: {name} is not an instance of the netlist")
            elif not cells[name][0].startswith("sg13g2_sdf"):
                faults.append(f"{label}: {name} is a {cells[name][0]}, not a scan flop")
            elif name in owner:
                faults.append(f"{label}: {name} is also in chain {owner[name]}")
            else:
                owner[name] = chain.get("chain")
    unlisted = [name for name, (cell, _) in cells.items() if cell.startswith("sg13g2_sdf") and name not in owner]
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops of the netlist are in no chain, such as {unlisted[0]}")
    return faults


# FAULTS FOR THE NEGATIVE RUN
# Each one damages a copy of the inputs and must make the run fail. The positions are fixed so
# that a run can be repeated.

def instance_block(text, token):
    match = re.search(r"^\s*sg13g2_sdf\w+\s+" + re.escape(token) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"FAIL: cannot find {token} in the netlist copy")
    end = text.index(");", match.end())
    return match.start(), end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", block)
    return match.group(1)


def rewire(text, token, pin, net):
    start, end = instance_block(text, token)
    block = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net} )", text[start:end], count=1)
    return text[:start] + block + text[end:]


def break_description(description, fault):
    chains = description["chains"]
    if fault == "swap":
        flops = chains[2]["flops"]
        flops[1000], flops[1001] = flops[1001], flops[1000]
        return "chain 2: flops 1000 and 1001 swapped in the description"
    if fault == "length":
        chains[5]["length"] -= 1
        return f"chain 5: length given as {chains[5]['length']}"
    chains[1]["scan_out"], chains[6]["scan_out"] = chains[6]["scan_out"], chains[1]["scan_out"]
    return "chains 1 and 6: scan_out ports exchanged in the description"


def break_netlist(text, description, cells, fault):
    chains = description["chains"]
    if fault == "invert":
        victim = cells[chains[4]["flops"][1500]][1]
        start, end = instance_block(text, victim)
        source = pin_net(text[start:end], "SCD")
        text = rewire(text, victim, "SCD", "scan_shift_inverted")
        inverter = (" wire scan_shift_inverted;\n"
                    f" sg13g2_inv_1 scan_shift_inverter (.A({source} ), .Y(scan_shift_inverted));\n")
        position = text.rindex("endmodule")
        return text[:position] + inverter + text[position:], "chain 4: inverter added before the SCD of flop 1500"
    if fault == "open":
        victim = cells[chains[0]["flops"][700]][1]
        return rewire(text, victim, "SCD", "1'b0"), "chain 0: SCD of flop 700 tied low"
    if fault == "unknown":
        victim = cells[chains[6]["flops"][2500]][1]
        text = rewire(text, victim, "SCD", "scan_shift_floating")
        position = text.rindex("endmodule")
        text = text[:position] + " wire scan_shift_floating;\n" + text[position:]
        return text, "chain 6: SCD of flop 2500 left undriven"
    victim = cells[chains[7]["flops"][2000]][1]
    donor = cells[chains[3]["flops"][1999]][1]
    start, end = instance_block(text, donor)
    source = pin_net(text[start:end], "Q")
    return rewire(text, victim, "SCD", source), "chain 7: SCD of flop 2000 taken from flop 1999 of chain 3"


# PATTERN AND TESTBENCH

def patterns(chains, cycles, seed):
    result = []
    for index, chain in enumerate(chains):
        generator = random.Random(seed * 1000 + index)
        marker = [int(bit) for bit in format(0xA0 | (index & 0xF), "08b")]
        rest = [generator.getrandbits(1) for _ in range(cycles - len(marker))]
        result.append(marker + rest)
    return result


def reference(token):
    return "dut." + (token + " " if token.startswith("\\") else token)


def testbench(path, widths, shift, chains, cells, cycles, snapshots, pattern_file, result_file):
    clock, enable, active = shift
    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(widths.items()):
        vector = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    scan_width = widths["scan_in"][1]
    lines += ["", f"  logic [{scan_width - 1}:0] pattern [0:{cycles - 1}];", "  integer out;", ""]
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(widths))
    lines += ["  belper_fpe dut (", connections, "  );", ""]
    lines += [f"  always #{PERIOD_NS // 2} {clock} = ~{clock};", ""]

    # FLOP SNAPSHOT
    lines.append("  task automatic snapshot(input integer cycle);")
    for index, chain in enumerate(chains):
        lines.append(f"    logic [0:{max(len(chain['flops']), 1) - 1}] chain{index};")
    for index, chain in enumerate(chains):
        lines.append(f"    chain{index} = '0;")
        for position, name in enumerate(chain["flops"]):
            if name in cells:
                lines.append(f"    chain{index}[{position}] = {reference(cells[name][1])}.Q;")
        lines.append(f"    $fwrite(out, \"flops %0d {index} %b\\n\", cycle, chain{index});")
    lines += ["  endtask", ""]

    # SHIFT
    inputs = [name for name, (direction, _) in sorted(widths.items())
              if direction == "input" and name not in (clock, RESET, enable, "scan_in")]
    lines += ["  initial begin",
              f"    $readmemh(\"{pattern_file}\", pattern);",
              f"    out = $fopen(\"{result_file}\", \"w\");",
              f"    {clock} = 0;",
              f"    {RESET} = 0;",
              f"    {enable} = {active};",
              "    scan_in = '0;"]
    lines += [f"    {name} = '0;" for name in inputs]
    lines += ["",
              f"    repeat ({RESET_CYCLES}) @(negedge {clock});",
              f"    {RESET} = 1;",
              f"    repeat ({SETTLE_CYCLES}) @(negedge {clock});",
              "",
              f"    for (integer cycle = 0; cycle <= {cycles}; cycle++) begin",
              "      $fwrite(out, \"out %0d %b\\n\", cycle, scan_out);",
              f"      if (cycle > {cycles - snapshots})",
              "        snapshot(cycle);",
              f"      if (cycle < {cycles})",
              "        scan_in = pattern[cycle];",
              f"      @(negedge {clock});",
              "    end",
              "",
              "    $fwrite(out, \"end\\n\");",
              "    $fclose(out);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# RESULTS

def read_results(path, chains):
    outputs, flops, complete = {}, {}, False
    if not path.exists():
        return outputs, flops, complete
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields == ["end"]:
            complete = True
        elif len(fields) == 3 and fields[0] == "out":
            outputs[int(fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "flops":
            flops[(int(fields[1]), int(fields[2]))] = fields[3]
    return outputs, flops, complete


# Pattern and delay seen at a failing output
def diagnose(observed, sources, chains, length):
    cycles = len(observed) - 1
    plain = ["".join(str(bit) for bit in bits) for bits in sources]
    inverted = [bits.translate(str.maketrans("01", "10")) for bits in plain]
    for delay in range(1, cycles - 15):
        window = observed[delay:]
        for index in range(len(sources)):
            label = f"chain {chains[index].get('chain', index)}'s pattern delayed by {delay}"
            if window == plain[index][:cycles + 1 - delay]:
                return f"carries {label} (description: {length})"
            if window == inverted[index][:cycles + 1 - delay]:
                return f"carries {label}, inverted (description: {length})"
    return "carries no chain's pattern at any delay"


def main():
    options = arguments()
    started = time.monotonic()
    build = Path(options.build).resolve()
    if options.fault:
        build = build / f"break_{options.fault}"
    build.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "")
    models = [Path(pdk) / STDCELL_MODELS / "sg13g2_udp.v", Path(pdk) / STDCELL_MODELS / "sg13g2_stdcell.v"]
    models += [Path(pdk) / SRAM_MODELS / name for name in SRAM_FILES]
    missing = [str(path) for path in [Path(options.netlist), Path(options.description)] + models if not path.is_file()]
    if missing:
        print(f"FAIL: cannot read {', '.join(missing)}")
        return 1

    # INPUTS
    netlist = build / "belper_fpe.v"
    shutil.copyfile(options.netlist, netlist)
    try:
        description = json.loads(Path(options.description).read_text())
    except ValueError as error:
        print(f"FAIL: cannot parse {options.description}: {error}")
        return 1
    text = netlist.read_text()
    cells = instances(text)
    widths = ports(text)
    if options.fault in ("swap", "length", "scan-out"):
        print(f"break: {break_description(description, options.fault)}")
    elif options.fault:
        text, note = break_netlist(text, description, cells, options.fault)
        netlist.write_text(text)
        cells = instances(text)
        print(f"break: {note}")
    (build / "scan.json").write_text(json.dumps(description))

    faults = check_description(description, cells, widths)
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if len(faults) > 20:
        print(f"FAIL: {len(faults) - 20} more description faults")
    shift = (description.get("clock"), description.get("scan_enable"), description.get("active"))
    single = [name for name, (direction, width) in widths.items() if direction == "input" and width == 0]
    if shift[0] not in single or shift[1] not in single or RESET not in single or shift[2] not in (0, 1) \
            or description.get("edge") != "rising":
        print(f"FAIL: clock {shift[0]} ({description.get('edge')} edge), enable {shift[1]} = {shift[2]} "
              f"or reset {RESET} does not fit the netlist and this testbench")
        return 1
    chains = [chain for chain in description.get("chains", [])
              if isinstance(chain, dict) and isinstance(chain.get("flops"), list)
              and port_bit(chain.get("scan_in"), widths, "input") and port_bit(chain.get("scan_out"), widths, "output")]
    if not chains or "scan_in" not in widths or "scan_out" not in widths:
        print("FAIL: no chain can be simulated")
        return 1

    # STIMULUS
    for chain in chains:
        if not isinstance(chain.get("length"), int) or chain["length"] < 1:
            print(f"FAIL: chain {chain.get('chain')} has no usable length")
            return 1
    longest = max(max(len(chain["flops"]), chain["length"]) for chain in chains)
    cycles = longest + options.extra
    snapshots = min(options.snapshots, options.extra + 1)
    sources = patterns(chains, cycles, options.seed)
    pattern_file = build / "pattern.hex"
    with pattern_file.open("w") as handle:
        handle.write("// generated by scripts/scan_shift.py\n")
        for cycle in range(cycles):
            word = 0
            for index, chain in enumerate(chains):
                word |= sources[index][cycle] << port_bit(chain["scan_in"], widths, "input")[1]
            handle.write(f"{word:x}\n")
    result_file = build / "shift.txt"
    if result_file.exists():
        result_file.unlink()
    bench = build / "scan_shift_tb.sv"
    testbench(bench, widths, shift, chains, cells, cycles, snapshots, pattern_file, result_file)
    filelist = build / "files.f"
    filelist.write_text("\n".join(["+define+FUNCTIONAL"] + [str(path) for path in models + [netlist, bench]]) + "\n")

    # SIMULATION
    prepared = time.monotonic()
    log = build / "simulation.log"
    command = [str(ROOT / "tools" / "simulate_netlist"), "scan_shift_tb", str(filelist)]
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    simulated = time.monotonic()
    outputs, flops, complete = read_results(result_file, chains)
    if status != 0 or not complete:
        ending = "complete" if complete else "incomplete"
        print(f"FAIL: the simulation ended with status {status} and {ending} results, see {log}")
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"  {line}")
        return 1

    # COMPARISON
    failed = bool(faults)
    scan_width = widths["scan_out"][1]
    print(f"{'chain':>5} {'scan_in':>11} {'scan_out':>12} {'length':>7} {'compared':>9} {'mismatches':>11} "
          f"{'unknown':>8} {'flop reads':>11} {'flop errors':>12}")
    for index, chain in enumerate(chains):
        length = chain["length"]
        bit = port_bit(chain["scan_out"], widths, "output")[1]
        observed = "".join(outputs.get(cycle, "x" * scan_width)[scan_width - 1 - bit] for cycle in range(cycles + 1))
        compared = mismatches = unknown = 0
        for cycle in range(length, cycles + 1):
            compared += 1
            value = observed[cycle]
            if value not in "01":
                unknown += 1
                mismatches += 1
            elif int(value) != sources[index][cycle - length]:
                mismatches += 1
        reads = errors = 0
        first_error = None
        for cycle in range(cycles - snapshots + 1, cycles + 1):
            values = flops.get((cycle, index), "")
            for position, name in enumerate(chain["flops"]):
                if name not in cells:
                    continue
                reads += 1
                value = values[position] if position < len(values) else "x"
                if value not in "01" or int(value) != sources[index][cycle - 1 - position]:
                    errors += 1
                    if first_error is None:
                        first_error = f"flop {position} ({name}) reads {value} at cycle {cycle}"
        if compared == 0 or mismatches or reads == 0 or errors:
            failed = True
        print(f"{chain.get('chain', index):>5} {chain['scan_in']:>11} {chain['scan_out']:>12} {length:>7} "
              f"{compared:>9} {mismatches:>11} {unknown:>8} {reads:>11} {errors:>12}")
        if mismatches:
            print(f"      {chain['scan_out']} {diagnose(observed, sources, chains, length)}")
        if first_error:
            print(f"      first flop error: {first_error}")

    finished = time.monotonic()
    print(f"time: {prepared - started:.0f} s preparation, {simulated - prepared:.0f} s simulation, "
          f"{finished - simulated:.0f} s comparison, {cycles} shift cycles")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
