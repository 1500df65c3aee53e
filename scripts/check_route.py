#!/usr/bin/env python3
# Routed flow check

import re
import sys
from pathlib import Path

# Read the level and its stage logs: the routing stage's (detailed route or
# ECO) and the final report's
level, results = sys.argv[1], Path(sys.argv[2])
route_name, final_name = (sys.argv[3], sys.argv[4]) if len(sys.argv) > 4 else ("8_route.log", "9_final.log")
modes = set(sys.argv[5].split(",")) if len(sys.argv) > 5 else {"func", "shift"}
pending_file = Path(__file__).resolve().parent.parent / "signoff" / "pending"
listed = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        fields = line.split()
        if fields:
            listed.add(fields[0])

failures = 0


def verdict(ok, key, text):
    global failures
    if ok:
        print(f"  pass  {key}: {text}")
    elif key in listed:
        print(f"  OPEN  {key}: {text} (listed)")
    else:
        print(f"  FAIL  {key}: {text}")
        failures += 1


print(f"check_route: {level} from {results}")

# Require the router's own counts
route_log = results / route_name
final_log = results / final_name
for log in (route_log, final_log):
    if not log.exists():
        print(f"  FAIL  {log}: missing")
        sys.exit(1)
route_text = route_log.read_text()
violations = re.findall(r"^(?:route|eco): (\d+) router violations(?: after fill)?$", route_text, re.M)
antennas = re.findall(r"^(?:route|eco): (\d+) antenna violations$", route_text, re.M)
if not violations or not antennas:
    print(f"  FAIL  {route_log}: no router or antenna count")
    sys.exit(1)
verdict(int(violations[-1]) == 0, f"{level}:routing:router_violations", f"{violations[-1]} router violations")
verdict(int(antennas[-1]) == 0, f"{level}:antenna", f"{antennas[-1]} antenna violations")

# Require a slack for both checks in every scene
slacks = re.findall(r"^final: (\w+)_(\w+) (max|min) slack (-?[\d.]+) ps$", final_log.read_text(), re.M)
scenes = {(mode, corner) for mode, corner, _, _ in slacks}
if len(slacks) != 2 * len(scenes) or not {"func", "shift"} <= {mode for mode, _ in scenes}:
    print(f"  FAIL  {final_log}: slack lines missing ({len(slacks)} for {len(scenes)} scenes)")
    sys.exit(1)
for mode, corner, kind, value in slacks:
    check = "setup" if kind == "max" else "hold"
    key = f"{level}:slack:{check}/{mode}/{corner.upper()}"
    if mode not in modes:
        print(f"  skip  {key}: {value} ps, mode {mode} not judged here (sign-off judges it)")
        continue
    verdict(float(value) >= 0.0, key, f"{value} ps")

# Require every net routed
unrouted = re.findall(r"^(?:route|eco): (\d+) unrouted nets$", route_text, re.M)
if not unrouted:
    print(f"  FAIL  {route_log}: no unrouted net count")
    sys.exit(1)
verdict(int(unrouted[-1]) == 0, f"{level}:routing:opens", f"{unrouted[-1]} unrouted nets")

print(f"check_route: {failures} failed" if failures else "check_route: all passed")
sys.exit(1 if failures else 0)
