#!/usr/bin/env python3
"""Supply bump feed points of the top for the IR check."""

import re
import sys

# Bumps stand on a 50 um grid from 25 um inside the die's south-west corner,
# VDD and VSS alternating along rows and columns. Each pad covers 16 um, and
# the mesh is fed on every M9 strap of the pad's net under it.
PITCH = 50.0
FIRST = 25.0
PAD = 16.0
LAYER = "M9"


def read_straps(def_file):
    """Return the die size and the M9 straps of each supply net, in um."""
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if wire and wire.group(1) == LAYER and net in straps:
                    width = float(wire.group(2)) / units
                    x = float(wire.group(3)) / units
                    y_low = float(wire.group(4)) / units
                    y_high = y_low if wire.group(6) == "*" else float(wire.group(6)) / units
                    straps[net].append((x, width, min(y_low, y_high), max(y_low, y_high)))
    if die is None:
        sys.exit(f"bumps: no DIEAREA in {def_file}")
    return die, straps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py ROUTED.def OUT.toml")
    die, straps = read_straps(sys.argv[1])
    for net, found in straps.items():
        if not found:
            sys.exit(f"bumps: no {LAYER} straps of {net}")

    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    row = 0
    y = FIRST
    while y < die[1]:
        column = 0
        x = FIRST
        while x < die[0]:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            fed = 0
            for strap_x, width, y_low, y_high in straps[net]:
                if abs(strap_x - x) <= PAD / 2 and y_low <= y <= y_high:
                    sources[net].append((strap_x, y))
                    fed += 1
            if fed == 0:
                sys.exit(f"bumps: the {net} pad at ({x}, {y}) lies on no {LAYER} strap")
            bumps[net] += 1
            column += 1
            x += PITCH
        row += 1
        y += PITCH

    with open(sys.argv[2], "w") as out:
        out.write("# Supply bump feed points of the top, written by scripts/bump_sources.py\n")
        out.write(f"# from the layout's M9 straps: {bumps['VDD']} VDD and {bumps['VSS']} VSS pads on a "
                  f"{PITCH:.0f} um grid, each fed on the {LAYER} straps under its {PAD:.0f} um pad\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            points = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{points}]\n")
    print(f"bumps: {bumps['VDD']} VDD and {bumps['VSS']} VSS pads, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points")


if __name__ == "__main__":
    main()
