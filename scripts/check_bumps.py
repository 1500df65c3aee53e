#!/usr/bin/env python3
"""Bump map against the placed top."""

import re
import sys
import tomllib

import bump_sources as bumps

TOLERANCE = 0.0015
HEADER = re.compile(r"^# die ([0-9.]+) x ([0-9.]+) um:")


def fail(text):
    print(f"bumps: FAIL {text}", flush=True)
    return 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_bumps.py LAYOUT.def BUMPS.toml")
    layout, bump_file = sys.argv[1], sys.argv[2]
    print(f"bumps: {bump_file} against {layout}", flush=True)
    die, straps = bumps.read_layout(layout)
    width, height = die[2] - die[0], die[3] - die[1]
    failures = 0

    # Read the die that the file was generated for, and its feed points
    with open(bump_file) as stream:
        text = stream.read()
    header = next((HEADER.match(line) for line in text.splitlines() if HEADER.match(line)), None)
    if header is None:
        sys.exit(fail(f"{bump_file} names no die ('# die W x H um:')"))
    file_width, file_height = float(header.group(1)), float(header.group(2))
    try:
        sources = tomllib.loads(text)["power"]["sources"]
        points = {net: [(x, y) for layer, x, y in sources[net]] for net in bumps.NETS}
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(fail(f"cannot read the feed points of {bump_file}: {error}"))

    # Compare the dies
    print(f"bumps: placed die {width:.3f} x {height:.3f} um, file generated for {file_width:.3f} x {file_height:.3f} um",
          flush=True)
    if abs(file_width - width) > TOLERANCE or abs(file_height - height) > TOLERANCE:
        failures += fail(f"the bump map was generated for a die {file_width:.3f} x {file_height:.3f} um,"
                         f" the placed top is {width:.3f} x {height:.3f} um")

    # Hold every feed point under a pad of its net on the 50 um grid
    # centred on the placed die, and every pad to at least one feed point
    grid = bumps.pad_grid(die)
    fed = {pad: 0 for pad in grid}
    for net in bumps.NETS:
        off_grid = []
        for x, y in points[net]:
            pads = [pad for pad in grid if pad[0] == net and abs(x - pad[1]) <= bumps.PAD / 2 + TOLERANCE
                    and abs(y - pad[2]) <= bumps.PAD / 2]
            for pad in pads:
                fed[pad] += 1
            if not pads:
                off_grid.append((x, y))
        print(f"bumps: {net}: {len(points[net])} feed points, {len(off_grid)} under no {net} pad of the grid",
              flush=True)
        if off_grid:
            x, y = off_grid[0]
            failures += fail(f"{len(off_grid)} {net} feed points lie under no {net} pad of the grid centred on the"
                             f" placed die, first ({x:.3f}, {y:.3f})")
    columns = bumps.centred(die[0], die[2])
    rows = bumps.centred(die[1], die[3])
    unfed = [pad for pad, count in fed.items() if count == 0]
    print(f"bumps: grid of {len(columns)} columns from x {columns[0]:.3f} and {len(rows)} rows from y"
          f" {rows[0]:.3f}, {len(grid) - len(unfed)} of {len(grid)} pads fed", flush=True)
    if unfed:
        net, x, y = unfed[0]
        failures += fail(f"{len(unfed)} pads of the grid have no feed point, first {net} at ({x:.3f}, {y:.3f})")

    # Compare the feed points with those that the generator gives for this
    # placement; a layout without M9 straps cannot be compared, which fails
    if not all(straps[net] for net in bumps.NETS):
        failures += fail(f"{layout} has no {bumps.LAYER} straps of both supplies, so the feed points cannot be"
                         " compared with the generator's")
    elif not failures:
        expected, pads = bumps.feed_points(die, straps)
        for net in bumps.NETS:
            want = {(round(x, 3), round(y, 3)) for x, y in expected[net]}
            have = {(round(x, 3), round(y, 3)) for x, y in points[net]}
            if want != have:
                failures += fail(f"{net}: {len(have - want)} feed points of the file and {len(want - have)} of the"
                                 f" placement differ")
            else:
                print(f"bumps: {net}: the {len(have)} feed points equal the generator's for this placement", flush=True)

    if failures:
        print(f"bumps: {failures} failures; regenerate the map from this placement with python3"
              f" scripts/bump_sources.py {layout} {bump_file} (make bumps-top for the placed top)", flush=True)
        return 1
    print("bumps: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
