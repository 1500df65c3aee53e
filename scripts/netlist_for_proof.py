#!/usr/bin/env python3
"""Copy of a routed netlist for the equivalence proof."""

import argparse
import re
import sys

# Cells without logic, which the router adds after synthesis
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True, help="module whose ports are dropped")
    parser.add_argument("--drop-port", action="append", default=[],
                        help="output port to turn into an internal wire, repeatable")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")
    print(f"netlist_for_proof: read {len(lines)} lines of {args.netlist}")

    # Remove physical-only instances, which span one or more lines up to ');'
    kept = []
    removed = 0
    skipping = False
    for line in lines:
        if skipping:
            if line.rstrip().endswith(");"):
                skipping = False
            continue
        words = line.split()
        if len(words) >= 2 and PHYSICAL_ONLY.match(words[0]) and not words[0].startswith("module"):
            removed += 1
            if not line.rstrip().endswith(");"):
                skipping = True
            continue
        kept.append(line)
    if skipping:
        sys.exit("netlist_for_proof: FAIL an instance runs past the end of the file")

    # Turn the dropped ports of the top module into wires
    in_top = False
    dropped = set()
    result = []
    for line in kept:
        stripped = line.strip()
        if stripped.startswith("module "):
            in_top = stripped.split()[1].split("(")[0] == args.top
        elif stripped.startswith("endmodule"):
            in_top = False
        if in_top and args.drop_port:
            port_line = re.match(r"^\s*(\w+)\s*([,)]);?\s*$", line)
            if port_line and port_line.group(1) in args.drop_port:
                dropped.add(port_line.group(1))
                if port_line.group(2) == ")":
                    # the last port closes the list: close it on the kept line before
                    for index in range(len(result) - 1, -1, -1):
                        if result[index].rstrip().endswith(","):
                            result[index] = result[index].rstrip()[:-1] + ");"
                            break
                continue
            declaration = re.match(r"^(\s*)output(\s+\[[^]]+\])?\s+(\w+)\s*;\s*$", line)
            if declaration and declaration.group(3) in args.drop_port:
                result.append(f"{declaration.group(1)}wire{declaration.group(2) or ''} {declaration.group(3)};")
                continue
        result.append(line)

    missing = set(args.drop_port) - dropped
    if missing:
        sys.exit(f"netlist_for_proof: FAIL port(s) not found in {args.top}: {' '.join(sorted(missing))}")
    with open(args.out, "w") as target:
        target.write("\n".join(result))
    print(f"netlist_for_proof: removed {removed} physical-only instances, dropped {len(dropped)} port(s), wrote {args.out}")


if __name__ == "__main__":
    main()
