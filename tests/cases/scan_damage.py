#!/usr/bin/env python3
"""Damaged scan netlist for scan_shift."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist, left unchanged")
    parser.add_argument("copy", help="damaged copy to write")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", nargs=2, type=int, metavar=("A", "B"),
                       help="swap the ports scan_out[A] and scan_out[B]")
    group.add_argument("--cut", type=int, metavar="N",
                       help="tie the scan input of the N-th scan flop in the file to 0")
    group.add_argument("--no-lockup", action="store_true", help="bypass every lockup latch")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Swap two chain outputs at their port connections
    if args.swap:
        first, second = (rf"\.Y\(scan_out\[{bit}\]\)" for bit in args.swap)
        if len(re.findall(first, text)) != 1 or len(re.findall(second, text)) != 1:
            sys.exit("scan_damage: each scan_out bit must be driven by exactly one cell output")
        text = re.sub(first, ".Y(SWAP_MARK)", text)
        text = re.sub(second, f".Y(scan_out[{args.swap[0]}])", text)
        text = text.replace(".Y(SWAP_MARK)", f".Y(scan_out[{args.swap[1]}])")
        print(f"scan_damage: swapped scan_out[{args.swap[0]}] and scan_out[{args.swap[1]}]")

    # Cut one link of a chain
    if args.cut is not None:
        links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
        if args.cut >= len(links):
            sys.exit(f"scan_damage: only {len(links)} scan inputs in the netlist")
        link = links[args.cut]
        text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
        print(f"scan_damage: cut the scan input on net {link.group(1).strip()}")

    # Replace each lockup latch by a wire
    if args.no_lockup:
        latches = list(re.finditer(r"^\s*\w+\s+(scan_lockup_\w+)\s*\((.*?)\);", text, re.S | re.M))
        if not latches:
            sys.exit("scan_damage: the netlist has no lockup latch")
        for latch in reversed(latches):
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", latch.group(2)))
            text = text[:latch.start()] + f"\n assign {pins['Q'].strip()} = {pins['D'].strip()};" + text[latch.end():]
        print(f"scan_damage: bypassed {len(latches)} lockup latches")

    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
