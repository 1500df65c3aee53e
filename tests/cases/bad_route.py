#!/usr/bin/env python3
# Spoiled routed-flow logs

import re
import sys
from pathlib import Path

# Copy the stage logs with a router violation, open nets and a negative hold slack
source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
route = (source / "8_route.log").read_text()
route = re.sub(r"^route: 0 router violations$", "route: 3 router violations", route, flags=re.M)
route = re.sub(r"^route: 0 unrouted nets$", "route: 2 unrouted nets", route, flags=re.M)
(target / "8_route.log").write_text(route)
final = (source / "9_final.log").read_text()
final = re.sub(r"^(final: func_ff min slack )[\d.]+( ps)$", r"\g<1>-4.2\2", final, count=1, flags=re.M)
(target / "9_final.log").write_text(final)
print(f"bad_route: wrote spoiled logs to {target}")
