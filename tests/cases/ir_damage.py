#!/usr/bin/env python3
"""Damaged copy of a sign-off IR result for ir_budget."""

import argparse
import csv
import json
import re
import shutil
import sys
from pathlib import Path

DROP_TEXT = re.compile(r"^([-0-9.e+]+) % \(at most ([-0-9.e+]+)\), ([-0-9.e+]+) mV at ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder, left unchanged")
    parser.add_argument("copy", type=Path, help="folder to write the damaged copy in")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--drop-rail", metavar="NET", help="leave out this rail's voltage file")
    group.add_argument("--scale", type=float, metavar="FACTOR",
                       help="scale every drop, in the voltage files and the report, by this factor")
    args = parser.parse_args()

    # Copy the report and the voltage files
    (args.copy / "ir").mkdir(parents=True, exist_ok=True)
    shutil.copy(args.run / "report.json", args.copy / "report.json")
    files = sorted((args.run / "ir").glob("*.voltage.csv"))
    if not files:
        sys.exit(f"ir_damage: no voltage files in {args.run / 'ir'}")
    for path in files:
        if path.name == f"{args.drop_rail}.voltage.csv":
            print(f"ir_damage: left out {path.name}")
            continue
        shutil.copy(path, args.copy / "ir" / path.name)
    if args.drop_rail:
        return

    # Scale each drop about the rail's own level, taken from the report
    with open(args.copy / "report.json") as stream:
        report = json.load(stream)
    for item in report["checks"]["ir"]["items"]:
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = DROP_TEXT.match(item["text"])
        share, millivolts = float(match.group(1)), float(match.group(3))
        supply = millivolts / share * 100 / 1000
        path = args.copy / "ir" / f"{rail}.voltage.csv"
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            fields = reader.fieldnames
            rows = list(reader)
        nominal = supply if float(rows[0]["Voltage"]) > supply / 2 else 0.0
        for row in rows:
            row["Voltage"] = f"{nominal + (float(row['Voltage']) - nominal) * args.scale:.9g}"
        with open(path, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=fields)
            writer.writeheader()
            writer.writerows(rows)
        item["text"] = DROP_TEXT.sub(lambda m: f"{share * args.scale:.5g} % (at most {m.group(2)}),"
                                     f" {millivolts * args.scale:.3g} mV at ", item["text"], count=1)
        print(f"ir_damage: {rail} drops scaled by {args.scale:g}")
    with open(args.copy / "report.json", "w") as stream:
        json.dump(report, stream, indent=1)


if __name__ == "__main__":
    main()
