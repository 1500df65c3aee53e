#!/usr/bin/env python3
"""Netlist with a control flop that has no reset, for x_after_reset."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist, left unchanged")
    parser.add_argument("copy", help="damaged copy to write")
    parser.add_argument("--output", required=True, help="control output port, such as vl0_link_en")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Map each net to the cell output that drives it
    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Walk back from the port through buffers and inverters to its flop
    net = args.output
    while True:
        if net not in drivers:
            sys.exit(f"reset_damage: net {net} has no cell driver")
        master, pins, match = cells[drivers[net]]
        if re.match(r"(SDF|DFF)", master):
            break
        if not re.match(r"(BUF|INV|HB)", master) or "A" not in pins:
            sys.exit(f"reset_damage: {args.output} comes from {master}, not from a flop")
        net = pins["A"]

    # Feed the flop its own output, so that it keeps whatever it starts with
    name = drivers[net]
    body = match.group(3)
    damaged = re.sub(r"\.D\([^()]*\)", f".D({pins['QN']})", body)
    text = text[:match.start(3)] + damaged + text[match.end(3):]
    print(f"reset_damage: {name} ({master}) behind {args.output} now holds its own output")

    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
