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
# The pending row that may hold a miss of the flow's own slack, or none
slack_row = sys.argv[6] if len(sys.argv) > 6 else f"{level}_flow_slack"
pending_file = Path(__file__).resolve().parent.parent / "signoff" / "pending"
listed = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        fields = line.split()
        if fields:
            listed.add(fields[0])

failures = 0


def verdict(ok, key, text, row=None):
    global failures
    if ok:
        print(f"  pass  {key}: {text}")
    elif key in listed:
        print(f"  OPEN  {key}: {text} (listed)")
    elif row in listed:
        print(f"  OPEN  {key}: {text} (listed under {row})")
    else:
        print(f"  FAIL  {key}: {text}")
        failures += 1


print(f"check_route: {level} from {results}")

# Require the router's own counts
# A final log name with {scene} stands for one log a mode and corner, each
# timed in a session of its own
SCENES = ("func_ss", "func_ff", "shift_ss", "shift_ff")
route_log = results / route_name
if "{scene}" in final_name:
    final_logs = [results / final_name.format(scene=scene) for scene in SCENES]
else:
    final_logs = [results / final_name]
final_log = final_logs[0] if len(final_logs) == 1 else results / final_name
for log in (route_log, *final_logs):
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

# Require a slack for both checks in every scene. A session with both
# corners counts the top's port budgets from a reference register and takes
# its clock path's derates; the top's scene logs count from the mean as a
# number, as sign-off does. A miss of the flow's own timing may stand under
# the level's flow row while sign-off passes.
slacks = []
for log in final_logs:
    slacks += re.findall(r"^final: (\w+)_(\w+) (max|min) slack (-?[\d.]+) ps$", log.read_text(), re.M)
scenes = {(mode, corner) for mode, corner, _, _ in slacks}
if len(slacks) != 2 * len(scenes) or not {"func", "shift"} <= {mode for mode, _ in scenes}:
    print(f"  FAIL  {final_log}: slack lines missing ({len(slacks)} for {len(scenes)} scenes)")
    sys.exit(1)
if len(final_logs) > 1 and {f"{mode}_{corner}" for mode, corner in scenes} != set(SCENES):
    print(f"  FAIL  {final_log}: scenes missing ({len(scenes)} of {len(SCENES)})")
    sys.exit(1)
for mode, corner, kind, value in slacks:
    check = "setup" if kind == "max" else "hold"
    key = f"{level}:slack:{check}/{mode}/{corner.upper()}"
    if mode not in modes:
        print(f"  skip  {key}: {value} ps, mode {mode} not judged here (sign-off judges it)")
        continue
    verdict(float(value) >= 0.0, key, f"{value} ps", None if slack_row == "none" else slack_row)

# Require every net routed
unrouted = re.findall(r"^(?:route|eco): (\d+) unrouted nets$", route_text, re.M)
if not unrouted:
    print(f"  FAIL  {route_log}: no unrouted net count")
    sys.exit(1)
verdict(int(unrouted[-1]) == 0, f"{level}:routing:opens", f"{unrouted[-1]} unrouted nets")

print(f"check_route: {failures} failed" if failures else "check_route: all passed")
sys.exit(1 if failures else 0)
