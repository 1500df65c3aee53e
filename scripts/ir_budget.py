#!/usr/bin/env python3
"""IR drop of both levels against their shares of the 3% limit."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
SHARES = {"partition": 0.5, "top": 2.0}
LIMIT_PCT = 3.0
# an ir item reads "0.31234 % (at most 0.5), 2.19 mV at INSTANCE (x, y)"
DROP_TEXT = re.compile(r"^([-0-9.e+]+) % \(at most [-0-9.e+]+\), ([-0-9.e+]+) mV at ")
POWER_SCALE = 1.2


def fail(failures, text):
    failures.append(text)
    print(f"ir: FAIL {text}", flush=True)


def report_drops(run, failures):
    """Worst drop of each rail as the sign-off run reported it: {rail: (pct, mV)}."""
    path = run / "report.json"
    if not path.is_file():
        fail(failures, f"missing {path}")
        return {}, {}
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(failures, f"{path} has no ir check")
        return {}, report.get("figures", {})
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        match = DROP_TEXT.match(text)
        if not match:
            fail(failures, f"{path}: cannot read item {name}: {text}")
            continue
        drops[name.split("/", 1)[1]] = (float(match.group(1)), float(match.group(2)))
    return drops, report.get("figures", {})


def file_drop(path, nominal):
    """Worst drop in volts over the instance rows of a voltage file, and where."""
    worst = (-1.0, None)
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if not row.get("Instance"):
                continue
            drop = abs(float(row["Voltage"]) - nominal)
            if not math.isfinite(drop):
                raise ValueError(f"{path}: voltage {row['Voltage']} at {row['Instance']}")
            if drop > worst[0]:
                worst = (drop, row)
    if worst[1] is None:
        raise ValueError(f"{path}: no instance rows")
    return worst


def level_drops(name, run, failures):
    """Worst drop of each rail of one level, in percent of the supply and in mV."""
    print(f"ir: reading {name} from {run}", flush=True)
    reported, figures = report_drops(run, failures)
    if figures.get("power_mw") is not None:
        print(f"ir: {name} power {figures['power_mw']:.1f} mW over {figures.get('workload_ns', 0):.0f} ns of workload",
              flush=True)
    drops = {}
    for rail in RAILS:
        path = run / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(failures, f"{name}: missing {path}")
            continue
        if rail not in reported:
            fail(failures, f"{name}: the run reports no drop on {rail}")
            continue

        # The run states each drop in mV and as a share of the supply, which
        # gives the supply; ground rails sit at 0 V
        share, millivolts = reported[rail]
        if share <= 0:
            fail(failures, f"{name}: {rail} reported with a share of {share}%")
            continue
        supply = millivolts / share * 100 / 1000
        try:
            with open(path, newline="") as stream:
                first = next(csv.DictReader(stream))
            nominal = supply if float(first["Voltage"]) > supply / 2 else 0.0
            drop, row = file_drop(path, nominal)
        except (OSError, KeyError, StopIteration, ValueError) as error:
            fail(failures, f"{name}: cannot read {path}: {error}")
            continue

        # The file and the report must tell the same worst drop
        if abs(drop * 1000 - millivolts) > max(0.02 * millivolts, 0.05):
            fail(failures, f"{name}: {rail} worst drop {drop * 1000:.3f} mV in {path.name}"
                 f" but {millivolts:.3f} mV in the report")
        percent = 100 * drop / supply
        drops[rail] = (percent, drop * 1000, row["Instance"], supply)
        print(f"ir: {name} {rail} {drop * 1000:.2f} mV ({percent:.3f}% of {supply:.3f} V) at {row['Instance']}",
              flush=True)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of the top")
    args = parser.parse_args()

    failures = []
    drops = {"partition": level_drops("partition", args.partition, failures),
             "top": level_drops("top", args.top, failures)}

    # Each level against its share, and the sum at 1.2 times the power
    print("ir:", flush=True)
    print(f"ir: {'rail':<5} {'level':<10} {'mV':>7} {'%':>7} {'share %':>8} {'at 1.2x %':>10}", flush=True)
    for rail in RAILS:
        total = 0.0
        complete = True
        for level, share in SHARES.items():
            if rail not in drops[level]:
                print(f"ir: {rail:<5} {level:<10} {'missing':>7}", flush=True)
                complete = False
                continue
            percent, millivolts = drops[level][rail][:2]
            total += percent
            print(f"ir: {rail:<5} {level:<10} {millivolts:7.2f} {percent:7.3f} {share:8.1f}"
                  f" {percent * POWER_SCALE:10.3f}", flush=True)
            if percent > share:
                fail(failures, f"{level} {rail} drop {percent:.3f}% over its share of {share}%")
        if complete:
            scaled = total * POWER_SCALE
            print(f"ir: {rail:<5} {'both':<10} {'':>7} {total:7.3f} {LIMIT_PCT / POWER_SCALE:8.1f} {scaled:10.3f}",
                  flush=True)
            if scaled > LIMIT_PCT:
                fail(failures, f"{rail} drop of both levels {scaled:.3f}% at {POWER_SCALE} times the power,"
                     f" over {LIMIT_PCT}%")
        else:
            fail(failures, f"{rail}: no sum, a level is missing")

    if failures:
        print(f"ir: {len(failures)} failures", flush=True)
        sys.exit(1)
    print("ir: PASS", flush=True)


if __name__ == "__main__":
    main()
