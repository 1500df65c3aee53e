#!/usr/bin/env python3
"""Small IR result of one level, in the sign-off command's layout, for ir_budget."""

import argparse
import json
from pathlib import Path

SUPPLY = 0.7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder to write report.json and ir/ in")
    parser.add_argument("--drop-mv", type=float, required=True, help="worst drop on each rail")
    parser.add_argument("--limit", type=float, required=True, help="the level's ir_drop_pct")
    args = parser.parse_args()

    # Write a voltage file per rail, with the worst cell at the far end
    (args.folder / "ir").mkdir(parents=True, exist_ok=True)
    items = []
    for rail, nominal, sign in (("VDD", SUPPLY, -1), ("VSS", 0.0, 1)):
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for index in range(10):
            drop = args.drop_mv * index / 9 / 1000
            rows.append(f"cell_{index},{rail},M1,{index * 10.0},5.0,{nominal + sign * drop:.9g}")
        (args.folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")
        share = 100 * args.drop_mv / 1000 / SUPPLY
        items.append({"name": f"drop/{rail}", "status": "pass" if share <= args.limit else "fail",
                      "text": f"{share:.5g} % (at most {args.limit:.5g}), {args.drop_mv:.3g} mV at cell_9 (90, 5)"})

    # Write the report with its ir check
    report = {"verdict": "PASS", "figures": {"power_mw": 1.0, "workload_ns": 1000.0},
              "checks": {"ir": {"status": "pass", "items": items}}}
    (args.folder / "report.json").write_text(json.dumps(report, indent=1))
    print(f"ir_sample: {args.folder} with {args.drop_mv:g} mV on each rail")


if __name__ == "__main__":
    main()
