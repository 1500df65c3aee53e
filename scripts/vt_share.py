#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a Verilog netlist."""

import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters(path):
    text = open(path).read()
    if "COMPONENTS" in text:
        section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py LAYOUT.def|NETLIST.v")
    print(f"vt_share: reading {sys.argv[1]}")
    flavours = Counter()
    for master in masters(sys.argv[1]):
        found = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
        if not found or found.group(1).startswith(PHYSICAL):
            continue
        flavours[found.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit("vt_share: FAIL, no standard cells found")
    share = 100.0 * flavours["SL"] / total
    print(f"vt_share: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.1f}% against at most {LIMIT_PCT:.0f}%")
    sys.exit(0 if share <= LIMIT_PCT else 1)


if __name__ == "__main__":
    main()
