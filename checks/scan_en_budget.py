#!/usr/bin/env python3
# Shift budget of scan_en from the sign-off limits

import fnmatch
import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: scan_en_budget.py LIMITS")
with open(sys.argv[1], "rb") as file:
    timing = tomllib.load(file).get("timing", {})

# Period of the shift clocks, and the latest input delay of the scan_en port in shift mode
periods = {clock["period_ns"] for clock in timing.get("clock", []) if "shift" in clock.get("modes", [])}
delays = set()
for port in timing.get("port", []):
    names = port.get("name", [])
    names = [names] if isinstance(names, str) else names
    if "shift" in port.get("modes", []) and "input_pct" in port and \
            any(fnmatch.fnmatchcase("scan_en", name) for name in names):
        delays.add(port["input_pct"][1])
if len(periods) != 1 or len(delays) != 1:
    sys.exit(f"scan_en_budget: {sys.argv[1]} gives shift periods {sorted(periods)} and scan_en input delays "
             f"{sorted(delays)} %, expected one of each")

# The port may change this late in the period, so the rest of the period is left to reach every pin
period = periods.pop()
print(f"{period * (100 - delays.pop()) / 100:g}")
