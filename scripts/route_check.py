#!/usr/bin/env python3
import fnmatch
import re
import sys
from pathlib import Path

reports = Path(sys.argv[1])
pending_file = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("tb/pending")
drc_report = Path(sys.argv[3]) if len(sys.argv) > 3 else reports / "5_route_drc.rpt"

pending = []
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(key):
    return any(fnmatch.fnmatch(row, key + "*") for row in pending)


def figure(text, pattern, name):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        print(f"FAIL: {name} not found in the routed layout's report")
        sys.exit(1)
    return float(match.group(1))


failures = 0

# ROUTER DRC
if not drc_report.exists():
    print(f"FAIL: {drc_report} is missing")
    sys.exit(1)
markers = sum(1 for line in drc_report.read_text().splitlines() if line.startswith("violation type"))
if markers == 0:
    print("ok: no router DRC marker")
elif listed("route-drc"):
    print(f"pending: {markers} router DRC markers")
else:
    print(f"FAIL: {markers} router DRC markers, not in {pending_file}")
    failures += 1

# TIMING AFTER ROUTING
# The routed layout's own extraction, scaled per corner as sign-off scales it: setup at the
# slow corner and hold at the fast one, functional mode.
def slack(run, kind):
    path = reports / f"6_timing_{run}.rpt"
    if not path.exists():
        print(f"FAIL: {path} is missing")
        sys.exit(1)
    pattern = r"^slack \S+ \S+ setup (\S+) hold \S+$" if kind == "setup" else r"^slack \S+ \S+ setup \S+ hold (\S+)$"
    return figure(path.read_text(), pattern, f"{kind} slack of {run}")


for name, key, value in (
    ("setup", "route-setup", slack("func-slow", "setup")),
    ("hold", "route-hold", slack("func-fast", "hold")),
):
    text = f"worst {value:.3f} ns"
    if value >= 0:
        print(f"ok: {name} met after routing ({text})")
    elif listed(key):
        print(f"pending: {name} after routing, {text}")
    else:
        print(f"FAIL: {name} after routing, {text}, not in {pending_file}")
        failures += 1

sys.exit(1 if failures else 0)
