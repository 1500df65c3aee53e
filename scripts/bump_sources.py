#!/usr/bin/env python3
"""Supply bump feed points of the top for the IR check."""

import math
import re
import sys

# Bumps stand on a 50 um grid, VDD and VSS alternating along rows and
# columns, with VDD at the south-west corner. The grid is centred on the die
# and holds as many pads as fit wholly inside it. Each pad covers 16 um, and
# the mesh is fed on every M9 strap of the pad's net under it, at the middle
# of each 4 um of the strap's run under the pad.
PITCH = 50.0
PAD = 16.0
FEED_STEP = 4.0
LAYER = "M9"
NETS = ("VDD", "VSS")
WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) "
                  r"\( (\*|-?\d+) (\*|-?\d+) (?:-?\d+ )?\)")


def read_layout(def_file):
    """Return the die's corners and the vertical M9 straps of each supply net, in um."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(def_file) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or units is None:
                    sys.exit(f"bumps: {def_file}:{number}: cannot read the die area: {line.strip()}")
                die = tuple(value / units for value in numbers)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                if net not in straps or f" {LAYER} " not in line:
                    continue
                wire = WIRE.search(line)
                if not wire or wire.group(1) != LAYER:
                    sys.exit(f"bumps: {def_file}:{number}: cannot read the {LAYER} wire: {line.strip()}")
                width = float(wire.group(2)) / units
                x, y_low = float(wire.group(3)) / units, float(wire.group(4)) / units
                x_end = x if wire.group(5) == "*" else float(wire.group(5)) / units
                y_high = y_low if wire.group(6) == "*" else float(wire.group(6)) / units
                if x_end != x:
                    sys.exit(f"bumps: {def_file}:{number}: {LAYER} wire of {net} is not vertical: {line.strip()}")
                straps[net].append((x, width, min(y_low, y_high), max(y_low, y_high)))
    if die is None:
        sys.exit(f"bumps: no DIEAREA in {def_file}")
    return die, straps


def centred(low, high):
    """Pad centres on the bump pitch, centred between low and high."""
    count = math.floor((high - low - PAD) / PITCH) + 1
    if count < 1:
        sys.exit(f"bumps: no {PAD:.0f} um pad fits between {low} and {high} um")
    first = low + (high - low - (count - 1) * PITCH) / 2
    return [first + index * PITCH for index in range(count)]


def pad_grid(die):
    """Pad centres of the die as (net, x, y), VDD at the south-west corner."""
    columns = centred(die[0], die[2])
    rows = centred(die[1], die[3])
    return [(NETS[(row + column) % 2], x, y) for row, y in enumerate(rows) for column, x in enumerate(columns)]


def feed_points(die, straps):
    """Feed points of each net and its pad count, for the pads of the die's grid."""
    sources = {net: [] for net in NETS}
    pads = {net: 0 for net in NETS}
    for net, x, y in pad_grid(die):
        fed = 0
        for strap_x, width, y_low, y_high in straps[net]:
            if abs(strap_x - x) > PAD / 2:
                continue
            for step in range(round(PAD / FEED_STEP)):
                feed_y = y - PAD / 2 + (step + 0.5) * FEED_STEP
                if y_low <= feed_y <= y_high:
                    sources[net].append((strap_x, feed_y))
                    fed += 1
        if fed == 0:
            sys.exit(f"bumps: the {net} pad at ({x:.3f}, {y:.3f}) lies on no {LAYER} strap")
        pads[net] += 1
    return sources, pads


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py LAYOUT.def OUT.toml")
    layout, target = sys.argv[1], sys.argv[2]
    print(f"bumps: reading {layout}", flush=True)
    die, straps = read_layout(layout)
    for net, found in straps.items():
        if not found:
            sys.exit(f"bumps: no {LAYER} straps of {net} in {layout}")
        print(f"bumps: {net} has {len(found)} {LAYER} straps", flush=True)
    columns = centred(die[0], die[2])
    rows = centred(die[1], die[3])
    print(f"bumps: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(columns)} columns from"
          f" x {columns[0]:.3f} and {len(rows)} rows from y {rows[0]:.3f}", flush=True)

    # Feed each pad on the straps of its net under it
    sources, pads = feed_points(die, straps)

    with open(target, "w") as out:
        out.write("# Supply bump feed points of the top, generated by scripts/bump_sources.py; do not edit\n")
        out.write(f"# command: python3 scripts/bump_sources.py {layout} {target}\n")
        out.write(f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um: {pads['VDD']} VDD and {pads['VSS']} VSS"
                  f" pads on a {PITCH:.0f} um grid centred on the die, each fed on the {LAYER} straps under its"
                  f" {PAD:.0f} um pad every {FEED_STEP:.0f} um\n")
        out.write("[power]\n")
        for net in NETS:
            points = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            out.write(f"sources.{net} = [{points}]\n")
    print(f"bumps: wrote {target}: {pads['VDD']} VDD and {pads['VSS']} VSS pads, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points", flush=True)


if __name__ == "__main__":
    main()
