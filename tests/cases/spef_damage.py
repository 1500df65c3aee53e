#!/usr/bin/env python3
"""Damaged SPEF for flat_timing and clock_report."""

import argparse
import re
import sys


def name_map(text):
    """Map each *NAME_MAP index to its name, without escapes."""
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    if not section:
        return {}
    pairs = (line.split(maxsplit=1) for line in section.group(1).splitlines())
    return {index: name.replace("\\", "") for index, name in pairs}


def net_blocks(text):
    """Yield start, end and net name of each *D_NET block."""
    names = name_map(text)
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.S | re.M):
        yield match.start(), match.end(), names.get(match.group(1), match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="SPEF, left unchanged")
    parser.add_argument("copy", help="damaged copy to write")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--remove", metavar="NET", help="drop the parasitics of this net")
    group.add_argument("--slow-pin", metavar="INSTANCE:PIN",
                       help="scale the resistance of the net that reaches this instance pin")
    parser.add_argument("--factor", type=float, default=5000.0, help="resistance factor for --slow-pin")
    args = parser.parse_args()

    with open(args.spef) as source:
        text = source.read()

    # Find the one net to change
    if args.remove:
        found = [block for block in net_blocks(text) if block[2] == args.remove]
    else:
        instance, pin = args.slow_pin.rsplit(":", 1)
        keys = {name: index for index, name in name_map(text).items()}
        load = re.compile(rf"^\*I {re.escape(keys.get(instance, instance))}:{re.escape(pin)} I", re.M)
        found = [block for block in net_blocks(text) if load.search(text, block[0], block[1])]
    if len(found) != 1:
        sys.exit(f"spef_damage: {len(found)} nets match, not one")
    start, end, name = found[0]

    # Drop the block, or scale each resistor in it
    if args.remove:
        damaged = text[:start] + text[end:]
        print(f"spef_damage: removed the parasitics of {name}")
    else:
        head, body = text[start:end].split("*RES\n", 1)
        lines = []
        for line in body.splitlines(keepends=True):
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                fields[3] = f"{float(fields[3]) * args.factor:g}"
                line = " ".join(fields) + "\n"
            lines.append(line)
        damaged = text[:start] + head + "*RES\n" + "".join(lines) + text[end:]
        print(f"spef_damage: resistance of {name} multiplied by {args.factor:g}")

    with open(args.copy, "w") as target:
        target.write(damaged)


if __name__ == "__main__":
    main()
