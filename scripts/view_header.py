#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "belper_fpe"
CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}


def sdc_facts(path):
    text = Path(path).read_text()
    if re.search(r"^\s*set_clock_uncertainty\b", text, re.M):
        raise ValueError(f"{path} sets a clock uncertainty, which the model must not carry")
    derates = dict(re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+-net_delay\s+([\d.]+)",
                              text, re.M))
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{path} has no early and late derate on cells and nets")
    return derates


def liberty_header(corner, body, derates):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", body, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", body, re.M)
    if voltage is None or temperature is None:
        raise ValueError("the model has no nominal voltage or temperature")
    early, late = float(derates["early"]), float(derates["late"])
    return "\n".join([
        f"/* Timing model of {DESIGN} at the {CORNERS[corner]} corner ({float(voltage.group(1)):.2f} V, "
        f"{float(temperature.group(1)):.0f} C),",
        "   written by make handoff (flow/write_views.tcl) from the routed layout and its",
        "   parasitics at this corner.",
        f"   Setup, hold and minimum period include the block's OCV (early {early:.2f}, late {late:.2f} on",
        "   cells and nets). Clock-to-output and clock tree arcs are nominal, so the chip's own cell",
        "   derate applies to them. No clock uncertainty is included, and the chip adds its own.",
        "   The functional and the shift paths are both held, since scan_en is not constant.",
        "   Early clock-to-output times stand in the timing groups that carry an sdf_cond. */",
        "",
    ])


def spef_header(corner, head):
    unit = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(\w+)", head, re.M)
    divider = re.search(r"^\*DIVIDER\s+(\S)", head, re.M)
    if unit is None or divider is None:
        raise ValueError("the SPEF has no C_UNIT or DIVIDER")
    return "\n".join([
        f"// Parasitics of {DESIGN} at the {CORNERS[corner]} corner, extracted from the routed layout with",
        "// OpenRCX and the PDK's IHP_rcx_patterns.rules, as in sign-off. Capacitance is scaled by",
        f"// {float(unit.group(1)):.2f} for this corner (C_UNIT {unit.group(1)} {unit.group(2)}). Written by make handoff.",
        f"// Hierarchy is divided by '{divider.group(1)}', because the flat instance names hold '/'.",
        "// The chip adds its own wires to the pins and any coupling to its wires over the block.",
        "",
    ])


def lef_header():
    return "\n".join([
        f"# Abstract of {DESIGN}, written by make handoff (flow/write_views.tcl) from the routed layout.",
        "# Obstructions cover the die on every layer that the block uses, and the supply pins are its",
        "# TopMetal1 straps. Antenna figures count the cells and wires inside the block.",
        "",
    ])


def sdc_header(mode):
    return "\n".join([
        f"# Constraints of {DESIGN} in the {mode} mode, resolved from constraints/{DESIGN}.sdc by make handoff",
        "# after the clock tree and on the slow corner's parasitics. Port budgets count from the register",
        "# that -reference_pin names, the one nearest the mean clock arrival. The reasons for the",
        f"# exceptions stand in constraints/{DESIGN}.sdc.",
        "",
    ])


# A comment line that the writer put in is replaced by the header.
WRITER_COMMENT = re.compile(r"^\s*(/\*.*\*/|#.*|//.*)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True, choices=("liberty", "spef", "lef", "sdc"))
    parser.add_argument("--corner", choices=tuple(CORNERS))
    parser.add_argument("--mode", choices=("func", "shift"))
    parser.add_argument("--sdc", help="the SDC that the model was written from")
    parser.add_argument("source")
    parser.add_argument("target")
    options = parser.parse_args()
    if options.kind in ("liberty", "spef") and options.corner is None:
        parser.error("--corner is needed for Liberty and SPEF")
    if options.kind == "sdc" and options.mode is None:
        parser.error("--mode is needed for an SDC")

    try:
        with open(options.source) as source:
            if options.kind == "spef":
                head = "".join(source.readline() for _ in range(40))
                source.seek(0)
                header = spef_header(options.corner, head)
            else:
                body = source.read()
                if options.kind == "liberty":
                    if options.sdc is None:
                        parser.error("--sdc is needed for Liberty")
                    header = liberty_header(options.corner, body, sdc_facts(options.sdc))
                elif options.kind == "sdc":
                    header = sdc_header(options.mode)
                else:
                    header = lef_header()
                source = iter(body.splitlines(keepends=True))
            with open(options.target, "w") as target:
                target.write(header)
                for line in source:
                    if WRITER_COMMENT.match(line) and options.kind != "spef":
                        continue
                    if options.kind == "spef" and line.startswith("//"):
                        continue
                    target.write(line)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
