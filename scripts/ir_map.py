#!/usr/bin/env python3
"""Drop map of an early IR estimate, against a level's share of the limit."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

RAILS = {"VDD": 0.7, "VSS": 0.0}
SHARES = {"vsch_part": 0.5, "vsch_top": 2.0}
LIMIT_PCT = 3.0
POWER_SCALE = 1.2
FIELDS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_rail(path, nominal):
    """Each pin's place and drop in volts."""
    pins = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != FIELDS:
            raise ValueError(f"{path}: header {header} is not {FIELDS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                raise ValueError(f"{path}:{number}: cannot read {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {row}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path}:{number}: not a number in {row}")
            pins.append((x, y, abs(volts - nominal), row[0]))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def bins(pins, size):
    """Worst drop in each square of the given size, keyed by its column and row."""
    worst = {}
    for x, y, drop, _ in pins:
        key = (int(x // size), int(y // size))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    return worst


def colour(fraction):
    """Blue through green and yellow to red; white above the scale."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 160)), (0.35, (0, 170, 80)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, rows):
    """Write rows of RGB pixels as a PNG file."""
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw(path, maps, size, scale, pixels):
    """Both rails one above the other, north up, on one colour scale in volts."""
    columns = 1 + max(key[0] for worst in maps for key in worst)
    rows_per_map = 1 + max(key[1] for worst in maps for key in worst)
    image = []
    for worst in maps:
        for row in range(rows_per_map - 1, -1, -1):
            line = []
            for column in range(columns):
                drop = worst.get((column, row))
                pixel = (235, 235, 235) if drop is None else colour(drop / scale)
                line.extend([pixel] * pixels)
            image.extend([line] * pixels)
        image.append([(0, 0, 0)] * (columns * pixels))
    write_png(path, image[:-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of the estimate, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--level", choices=sorted(SHARES), required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="square of the map in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels a square")
    parser.add_argument("--png", type=Path, help="picture to write")
    parser.add_argument("--hot", type=int, default=0, help="list this many worst squares of each rail")
    parser.add_argument("--hot-file", type=Path, help="write the squares over --hot-mv to this file, for the ECO")
    parser.add_argument("--hot-mv", type=float, help="drop in mV above which a square is a hot spot")
    parser.add_argument("--map-only", action="store_true",
                        help="report a drop over the share without failing, to find the hot spots before an ECO")
    args = parser.parse_args()

    share = SHARES[args.level]
    if (args.hot_file is None) != (args.hot_mv is None):
        parser.error("--hot-file and --hot-mv go together")
    failures = []
    unread = []
    hot_squares = []
    maps = []
    worst_drop = 0.0
    print(f"ir_map: {args.level} estimate from {args.run}, share {share}% at the virus power", flush=True)
    for rail, nominal in RAILS.items():
        path = args.run / f"{rail}.voltage.csv"
        try:
            pins = read_rail(path, nominal)
        except (OSError, ValueError) as error:
            print(f"ir_map: FAIL {error}", flush=True)
            unread.append(rail)
            continue
        x, y, drop, instance = max(pins, key=lambda pin: pin[2])
        percent = 100 * drop / RAILS["VDD"]
        worst_drop = max(worst_drop, drop)
        verdict = "within" if percent <= share else "OVER"
        print(f"ir_map: {rail} {len(pins)} pins, worst {1000 * drop:.2f} mV ({percent:.3f}%) at {instance}"
              f" ({x:.1f}, {y:.1f}); {percent * POWER_SCALE:.3f}% at {POWER_SCALE} times; {verdict} the share",
              flush=True)
        if percent > share:
            failures.append(rail)
        worst = bins(pins, args.bin)
        maps.append(worst)
        for (column, row), value in sorted(worst.items(), key=lambda item: -item[1])[:args.hot]:
            print(f"ir_map: {rail} hot square ({column * args.bin:.0f}, {row * args.bin:.0f})"
                  f" {1000 * value:.2f} mV", flush=True)
        if args.hot_mv is not None:
            hot_squares += [(rail, column * args.bin, row * args.bin, (column + 1) * args.bin, (row + 1) * args.bin,
                             1000 * value) for (column, row), value in sorted(worst.items())
                            if 1000 * value > args.hot_mv]

    if args.png and maps:
        scale = share / 100 * RAILS["VDD"]
        draw(args.png, maps, args.bin, scale, args.pixels)
        print(f"ir_map: wrote {args.png}, VDD above VSS, red at {1000 * scale:.1f} mV, white above", flush=True)

    if args.hot_file:
        with open(args.hot_file, "w") as out:
            out.write("# rail x_low y_low x_high y_high drop_mv\n")
            for square in hot_squares:
                out.write("{} {:.3f} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*square))
        print(f"ir_map: wrote {len(hot_squares)} squares over {args.hot_mv} mV to {args.hot_file}", flush=True)

    if unread:
        print(f"ir_map: FAIL, cannot read {' '.join(unread)}", flush=True)
        sys.exit(1)
    if failures and args.map_only:
        print(f"ir_map: over the share on {' '.join(failures)}, not judged (map only)", flush=True)
    elif failures:
        print(f"ir_map: FAIL on {' '.join(failures)}", flush=True)
        sys.exit(1)
    else:
        print("ir_map: both rails within the share", flush=True)


if __name__ == "__main__":
    main()
