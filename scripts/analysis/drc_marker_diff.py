#!/usr/bin/env python3
"""Markers of two whole-die DRC reports of one die, compared marker by marker.

A marker is its rule and its geometry as written in the report. The script counts, for each rule, the markers
only the first report has (removed) and only the second has (added), and puts each in the hardened block
instance of the DEF whose outline holds the marker's centre, or in "top" (everything, without --master). It judges nothing: which rules are
stock is the DRC summary's business.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def markers(path):
    found = Counter()
    items = 0
    for _, element in ET.iterparse(path):
        if element.tag != "item":
            continue
        items += 1
        rule = (element.findtext("category") or "").strip().strip("'")
        values = [value.text.strip() for value in element.iter("value") if value.text]
        if not rule or not values:
            sys.exit(f"drc marker diff: {path}: item {items} has no rule or no geometry")
        for value in values:
            found[(rule, value)] += 1
        element.clear()
    if items == 0:
        sys.exit(f"drc marker diff: {path}: no markers read")
    return found


def block_outlines(def_path, master):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"drc marker diff: {def_path}: no UNITS line")
    scale = float(units.group(1))
    outlines = {}
    for name, x, y, orient in re.findall(
            rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text, re.M):
        outlines[name] = (int(x) / scale, int(y) / scale, orient)
    if not outlines:
        sys.exit(f"drc marker diff: {def_path}: no instance of {master}")
    return outlines


def block_size(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        sys.exit(f"drc marker diff: {def_path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return x1 - x0, y1 - y0


def centre(value):
    numbers = [float(number) for number in NUMBER.findall(value.split(":", 1)[-1])]
    if len(numbers) < 2 or len(numbers) % 2:
        sys.exit(f"drc marker diff: geometry not read: {value}")
    xs, ys = numbers[0::2], numbers[1::2]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="the first run's .lyrdb")
    parser.add_argument("--after", required=True, help="the second run's .lyrdb")
    parser.add_argument("--def", dest="def_path", help="the die's DEF, for the blocks' places")
    parser.add_argument("--block-def", help="the hardened block's DEF, for its outline")
    parser.add_argument("--master", help="the hardened block's master name in the die's DEF")
    args = parser.parse_args()

    outlines, width, height = {}, 0.0, 0.0
    if args.master:
        if not args.def_path or not args.block_def:
            sys.exit("drc marker diff: --master needs --def and --block-def")
        width, height = block_size(args.block_def)
        outlines = block_outlines(args.def_path, args.master)

    def place(value):
        x, y = centre(value)
        for name, (left, bottom, orient) in sorted(outlines.items()):
            w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            if left <= x <= left + w and bottom <= y <= bottom + h:
                return name
        return "top"

    before, after = markers(args.before), markers(args.after)
    added, removed = after - before, before - after
    rows = Counter()
    for sign, changed in (("added", added), ("removed", removed)):
        for (rule, value), count in changed.items():
            rows[(rule, place(value), sign)] += count
    print(f"markers: before {sum(before.values())}, after {sum(after.values())}, "
          f"added {sum(added.values())}, removed {sum(removed.values())}")
    print(f"{'rule':<22} {'where':<12} {'added':>7} {'removed':>8} {'net':>6}")
    keys = sorted({(rule, where) for rule, where, _ in rows})
    for rule, where in keys:
        plus, minus = rows[(rule, where, "added")], rows[(rule, where, "removed")]
        print(f"{rule:<22} {where:<12} {plus:>7} {minus:>8} {plus - minus:>+6}")


if __name__ == "__main__":
    main()
