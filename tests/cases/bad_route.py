#!/usr/bin/env python3
# Spoiled routed-flow logs

import re
import sys
from pathlib import Path

# Copy the stage logs with a router violation, open nets and a negative hold slack
source, target = Path(sys.argv[1]), Path(sys.argv[2])
route_name, final_name = (sys.argv[3], sys.argv[4]) if len(sys.argv) > 4 else ("8_route.log", "9_final.log")
target.mkdir(parents=True, exist_ok=True)
route = (source / route_name).read_text()
route = re.sub(r"^(route|eco): 0 router violations( after fill)?$", r"\1: 3 router violations\2", route, flags=re.M)
route = re.sub(r"^(route|eco): 0 unrouted nets$", r"\1: 2 unrouted nets", route, flags=re.M)
(target / route_name).write_text(route)
# A final log name with {scene} stands for one log a mode and corner
scenes = ("func_ss", "func_ff", "shift_ss", "shift_ff")
for name in [final_name.format(scene=scene) for scene in scenes] if "{scene}" in final_name else [final_name]:
    final = (source / name).read_text()
    final = re.sub(r"^(final: func_ff min slack )[\d.]+( ps)$", r"\g<1>-4.2\2", final, count=1, flags=re.M)
    (target / name).write_text(final)
print(f"bad_route: wrote spoiled logs to {target}")
