#!/usr/bin/env python3
"""Splices the tie nets' wiring from the routing session's DEF into the placed DEF, which keeps every
other net's wiring as it was."""

import argparse
import re
import sys

TIE_NET = re.compile(r"^spare_\d+_(high|low)$")


def net_blocks(lines):
    """Start and end line of each net in the NETS section."""
    blocks = {}
    start = end_section = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            start = number
            continue
        if start is None:
            continue
        if line.startswith("END NETS"):
            end_section = number
            break
        stripped = line.strip()
        if stripped.startswith("- ") and name is None:
            name = stripped.split()[1]
            first = number
        if name is not None and stripped.endswith(";"):
            blocks[name] = (first, number + 1)
            name = None
    if start is None or end_section is None or name is not None:
        sys.exit("spare splice: no complete NETS section")
    return blocks


def vias(lines):
    names = set()
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside and line.strip().startswith("- "):
            names.add(line.split()[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = open(args.placed).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    placed_nets = net_blocks(placed)
    routed_nets = net_blocks(routed)
    ties = sorted(n for n in placed_nets if TIE_NET.match(n))
    if not ties:
        sys.exit("spare splice: no tie nets in the placed DEF")

    known = vias(placed)
    for path in args.lef:
        known |= set(re.findall(r"^VIA (\S+)", open(path).read(), re.M))
    replacement = {}
    for name in ties:
        if name not in routed_nets:
            sys.exit(f"spare splice: {name} missing from the routed DEF")
        first, end = routed_nets[name]
        text = routed[first:end]
        if not any("ROUTED" in line for line in text):
            sys.exit(f"spare splice: {name} has no wiring in the routed DEF")
        for line in text:
            for via in re.findall(r"\)\s+([A-Za-z_][^\s(;]*)", line):
                if via not in known and via not in ("RECT", "NEW", "MASK", "VIRTUAL", "TAPER", "STYLE"):
                    sys.exit(f"spare splice: {name} uses via {via}, defined in neither DEF nor LEF")
        replacement[placed_nets[name][0]] = (placed_nets[name][1], text)

    out = []
    number = 0
    while number < len(placed):
        if number in replacement:
            end, text = replacement[number]
            out.extend(text)
            number = end
        else:
            out.append(placed[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spare splice: wiring of {len(ties)} tie nets taken from the routing session")


if __name__ == "__main__":
    main()
