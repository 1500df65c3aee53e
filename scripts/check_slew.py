#!/usr/bin/env python3
"""Fail when a slew screen of the top lists a net over its slew limit.

Reads the lists that flow/eco_slew.tcl writes (a header comment, then one
line 'net NAME PIN SLEW_PS LIMIT_PS' for each net with a pin over its limit).
A missing file, a list without its header or a line that is not understood
fails as well.
"""

import re
import sys

HEADER = re.compile(r"# pins over their slew limit, mode (\S+) at the slow corner, on (\S+)$")
NET = re.compile(r"net (\S+) (\S+) ([0-9.]+) ([0-9.]+)$")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_slew.py LIST...")
    over = 0
    broken = 0
    for path in sys.argv[1:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"  FAIL  {path}: {error}")
            broken += 1
            continue
        head = HEADER.match(lines[0]) if lines else None
        if not head:
            print(f"  FAIL  {path}: no header line")
            broken += 1
            continue
        nets = []
        for line in lines[1:]:
            found = NET.match(line)
            if not found:
                print(f"  FAIL  {path}: cannot read '{line}'")
                broken += 1
                continue
            nets.append(found)
        for found in nets:
            print(f"  FAIL  mode {head.group(1)}: {found.group(1)} at {found.group(2)} "
                  f"{found.group(3)} ps against {found.group(4)} ps")
        if not nets:
            print(f"  pass  mode {head.group(1)}: no net over its slew limit on {head.group(2)}")
        over += len(nets)
    if over or broken:
        print(f"check_slew: {over} nets over their slew limit, {broken} lists not read")
        sys.exit(1)
    print("check_slew: all passed")


if __name__ == "__main__":
    main()
