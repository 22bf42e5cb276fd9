#!/usr/bin/env python3
import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_(.+)_(inv|nand2|nor2|aoi22|oai22|ao22|xor2|buf|hold|sdfh|and2|dffasr|tiehi|tielo)_(\d+)$")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")
LEAF_KINDS = ("gate", "buffer")
ORIENTATIONS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def fail(message):
    raise SystemExit(f"spare list: {message}")


def rows(path):
    if not path.is_file():
        fail(f"no {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_corner(work, corner):
    spares = rows(work / f"spares_{corner}.tsv")
    nets = {row["net"]: row for row in rows(work / f"nets_{corner}.tsv")}
    sinks = defaultdict(list)
    for row in rows(work / f"sinks_{corner}.tsv"):
        sinks[row["net"]].append((row["instance"], float(row["x_um"]), float(row["y_um"]), float(row["early_ps"]),
                                  float(row["late_ps"])))
    run = {row["item"]: row["value"] for row in rows(work / f"run_{corner}.tsv")}
    return spares, nets, sinks, run


def box_distance(x, y, points):
    left = min(point[1] for point in points)
    right = max(point[1] for point in points)
    bottom = min(point[2] for point in points)
    top = max(point[2] for point in points)
    return max(left - x, 0, x - right) + max(bottom - y, 0, y - top)


def table(header, body):
    cells = [header] + [[str(value) for value in row] for row in body]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--nets", type=int, default=3, help="leaf nets per flop and clock")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    corners = {corner: read_corner(args.work, corner) for corner in args.corners}
    first = args.corners[0]
    spares, nets, sinks, _ = corners[first]

    def kinds(by_net):
        return {name: row["kind"] for name, row in by_net.items()}

    def sink_names(by_net):
        return {name: sorted(point[0] for point in points) for name, points in by_net.items()}

    for corner in args.corners[1:]:
        other_spares, other_nets, other_sinks, _ = corners[corner]
        if other_spares != spares:
            fail(f"the spare cells of the {corner} session differ from the {first} session's")
        if kinds(other_nets) != kinds(nets):
            fail(f"the clock nets of the {corner} session differ from the {first} session's")
        if sink_names(other_sinks) != sink_names(sinks):
            fail(f"the clock sinks of the {corner} session differ from the {first} session's")

    if not spares:
        fail(f"no spare cell in {args.design}")
    cells = []
    for row in spares:
        match = SPARE.match(row["instance"])
        if not match:
            fail(f"{row['instance']} does not follow spare_<cluster>_<function>_<index>")
        cells.append((match.group(1), row))
    cells.sort(key=lambda item: (len(item[0]), item[0], item[1]["instance"]))
    flops = [(cluster, row) for cluster, row in cells if FLOP.match(row["master"])]
    if not flops:
        fail(f"no spare flop in {args.design}")

    # leaf nets of each clock
    leaves = defaultdict(list)
    counts = defaultdict(int)
    for name, row in nets.items():
        counts[row["kind"]] += 1
        if row["kind"] not in LEAF_KINDS:
            continue
        if not sinks.get(name):
            fail(f"leaf net {name} has no sink")
        for clock in row["clocks"].split(","):
            leaves[clock].append(name)
    for clock in args.clocks:
        if not leaves[clock]:
            fail(f"no leaf net of {clock} in {args.design}")
    unexpected = sorted(set(leaves) - set(args.clocks))
    if unexpected:
        fail(f"leaf nets of clocks not asked for: {', '.join(unexpected)}")

    def arrivals(corner, name):
        points = corners[corner][2][name]
        return [f"{min(point[3] for point in points):.1f}", f"{max(point[4] for point in points):.1f}"]

    nearest_rows = []
    for cluster, row in flops:
        x, y = float(row["centre_x_um"]), float(row["centre_y_um"])
        for clock in args.clocks:
            ranked = []
            for name in leaves[clock]:
                points = sinks[name]
                sink = min(abs(point[1] - x) + abs(point[2] - y) for point in points)
                ranked.append((sink, box_distance(x, y, points), name))
            ranked.sort()
            for rank, (sink, box, name) in enumerate(ranked[:args.nets], 1):
                nearest_rows.append([row["instance"], clock, rank, name, nets[name]["driver_master"],
                                     len(sinks[name]), f"{sink:.2f}", f"{box:.2f}"]
                                    + [value for corner in args.corners for value in arrivals(corner, name)])

    runs = {corner: corners[corner][3] for corner in args.corners}
    clusters = sorted({cluster for cluster, _ in cells}, key=lambda name: (len(name), name))
    lines = [f"{args.design} spare cells: {len(cells)} cells in {len(clusters)} clusters, {len(flops)} flops", ""]
    lines.append(f"layout {runs[first]['database']}")
    lines.append(f"constraints {runs[first]['constraints']}")
    for corner in args.corners:
        lines.append(f"parasitics at {corner.upper()} {runs[corner]['parasitics']}")
    lines.append("")
    lines.append("Spare cells, placed at the lower left corner given (um)")
    lines.append("")
    lines += table(["cluster", "instance", "cell", "x_um", "y_um", "orient"],
                   [[cluster, row["instance"], row["master"], row["x_um"], row["y_um"],
                     ORIENTATIONS.get(row["orient"], row["orient"])]
                    for cluster, row in cells])
    lines.append("")
    lines.append(f"Leaf clock nets nearest each spare flop, {args.nets} per clock")
    lines.append("")
    lines.append("Leaf nets are driven by a clock gate or a clock buffer and clock registers. Nets that also clock a")
    lines.append("macro are left out. Distances are Manhattan from the flop's centre to the nearest sink register's")
    lines.append("centre and to the box around the sinks. Arrivals are the rise clock arrivals at the sinks' clock")
    lines.append("pins in the functional mode, the earliest of the early and the latest of the late arrivals.")
    lines.append("")
    lines.append(f"leaf nets: {', '.join(f'{len(leaves[clock])} {clock}' for clock in args.clocks)}; left out: "
                 f"{counts['macro']} clocking a macro, {counts['other'] + counts['port']} with another driver")
    lines.append("")
    lines += table(["instance", "clock", "rank", "net", "driver", "sinks", "sink_um", "box_um"]
                   + [f"{corner}_{side}_ps" for corner in args.corners for side in ("early", "late")], nearest_rows)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"spare list: {args.output}, {len(cells)} cells, {len(flops)} flops, "
          f"{', '.join(f'{len(leaves[clock])} {clock} leaf nets' for clock in args.clocks)}")


if __name__ == "__main__":
    main()
