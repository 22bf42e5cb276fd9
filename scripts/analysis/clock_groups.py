#!/usr/bin/env python3
"""Group the top's clock sinks by module and clock gate, place them, and price their skew in hold and setup."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = ("ss", "ff")
HOLD_MARGIN = 10.0


def read_tsv(path):
    if not path.is_file():
        sys.exit(f"clock groups: no file {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def placements(def_path, wanted):
    found = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    found[name] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return found


def family(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_of(tree, parent):
    while parent != "port":
        if tree[parent]["kind"] == "gate":
            return parent
        parent = tree[parent]["parent"]
    return ""


def chain(tree, parent):
    cells = []
    while parent != "port":
        cells.append(parent)
        parent = tree[parent]["parent"]
    return cells[::-1]


def mean(values):
    return statistics.mean(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--estimate", type=Path)
    parser.add_argument("--detached", type=Path, help="the same estimate with the macros' clock buffers taken off the tree")
    parser.add_argument("--band", type=float, default=15.0, help="ps from the mean SS arrival that makes a register early or late")
    arguments = parser.parse_args()
    folder = arguments.dir

    sinks = {corner: {row["cell"]: row for row in read_tsv(folder / f"{corner}_sinks.tsv")} for corner in CORNERS}
    tree = {row["cell"]: row for row in read_tsv(folder / "ss_tree.tsv")}
    registers = [cell for cell, row in sinks["ss"].items() if row["kind"] == "register"]
    if not registers:
        sys.exit("clock groups: no registers in the SS sinks")
    missing = [cell for cell in registers if cell not in sinks["ff"]]
    if missing:
        sys.exit(f"clock groups: {len(missing)} registers without an FF arrival, {missing[0]} first")

    late = {(corner, cell): float(row["late_ps"]) for corner in CORNERS for cell, row in sinks[corner].items()}
    middle = {(corner, cell): (float(row["late_ps"]) + float(row["early_ps"])) / 2
              for corner in CORNERS for cell, row in sinks[corner].items()}
    centre = {corner: mean([late[corner, cell] for cell in registers]) for corner in CORNERS}

    where = placements(arguments.def_path, set(sinks["ss"]) | set(tree))
    unplaced = [cell for cell in registers if cell not in where]
    if unplaced:
        sys.exit(f"clock groups: {len(unplaced)} registers not placed in {arguments.def_path}, {unplaced[0]} first")

    estimate = {}
    if arguments.estimate:
        estimate = {row["cell"]: float(row["late_ps"]) for row in read_tsv(arguments.estimate)}
    detached = {}
    if arguments.detached:
        detached = {row["cell"]: float(row["late_ps"]) for row in read_tsv(arguments.detached)}

    def arrival_class(cell):
        row = sinks["ss"].get(cell)
        if row is None:
            return "other"
        if row["kind"] != "register":
            return row["kind"]
        offset = late["ss", cell] - centre["ss"]
        return "early" if offset < -arguments.band else "late" if offset > arguments.band else "middle"

    # registers by module and gate family
    groups = defaultdict(list)
    gates = defaultdict(set)
    register_rows = []
    for cell in registers:
        gate = gate_of(tree, sinks["ss"][cell]["parent"])
        module = cell.split(".")[0] if "." in cell else "txd_top"
        key = (module, family(gate) if gate else "(no gate)")
        groups[key].append(cell)
        if gate:
            gates[key].add(gate)
        x, y = where[cell]
        register_rows.append([cell, module, gate or "-", f"{x:.2f}", f"{y:.2f}", sinks["ss"][cell]["depth"],
                              f"{late['ss', cell]:.1f}", f"{late['ff', cell]:.1f}",
                              f"{estimate[cell]:.1f}" if cell in estimate else "-", arrival_class(cell)])
    with open(folder / "registers.tsv", "w") as handle:
        handle.write("\t".join(["register", "module", "gate", "x_um", "y_um", "depth", "ss_late_ps", "ff_late_ps",
                                "estimate_ps", "class"]) + "\n")
        for row in register_rows:
            handle.write("\t".join(row) + "\n")

    group_rows = []
    for key, cells in sorted(groups.items(), key=lambda item: mean([late["ss", cell] for cell in item[1]])):
        xs = [where[cell][0] for cell in cells]
        ys = [where[cell][1] for cell in cells]
        row = [key[0], key[1], len(gates[key]) or "-", len(cells), f"{min(xs):.0f} to {max(xs):.0f}",
               f"{min(ys):.0f} to {max(ys):.0f}"]
        for corner in CORNERS:
            values = [late[corner, cell] for cell in cells]
            row += [f"{mean(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}"]
        depths = sorted({int(sinks["ss"][cell]["depth"]) for cell in cells})
        row.append(f"{depths[0]}" if len(depths) == 1 else f"{depths[0]} to {depths[-1]}")
        if estimate:
            row.append(f"{mean([estimate[cell] for cell in cells if cell in estimate]):.1f}")
        group_rows.append(row)
    group_header = ["module", "gate", "gates", "registers", "x (um)", "y (um)", "SS mean", "SS min", "SS max",
                    "FF mean", "FF min", "FF max", "depth"] + (["estimate"] if estimate else [])

    # groups that the macros' clock buffers make later
    load_rows = []
    for key, cells in groups.items():
        pairs = [(estimate[cell], detached[cell]) for cell in cells if cell in estimate and cell in detached]
        if not pairs:
            continue
        shift = mean([with_load - without for with_load, without in pairs])
        if abs(shift) >= 1.0:
            load_rows.append([key[0], key[1], len(cells), f"{mean([pair[1] for pair in pairs]):.1f}",
                              f"{mean([pair[0] for pair in pairs]):.1f}", f"{shift:+.1f}"])
    load_rows.sort(key=lambda row: -float(row[-1]))

    # arrival along the spine
    band_rows = []
    width = 50.0
    for start in range(0, 450, int(width)):
        cells = [cell for cell in registers if start <= where[cell][0] < start + width]
        if not cells:
            continue
        row = [f"{start} to {start + int(width)}", len(cells)]
        for corner in CORNERS:
            values = [late[corner, cell] for cell in cells]
            row += [f"{mean(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}"]
        band_rows.append(row)

    depth_rows = []
    for depth in sorted({int(sinks["ss"][cell]["depth"]) for cell in registers}):
        cells = [cell for cell in registers if int(sinks["ss"][cell]["depth"]) == depth]
        values = [late["ss", cell] for cell in cells]
        depth_rows.append([depth, len(cells), f"{mean(values):.1f}", f"{min(values):.1f}", f"{max(values):.1f}"])

    # clock path of the earliest and the latest register, placement estimate against extraction
    ordered = sorted(registers, key=lambda cell: late["ss", cell])
    chain_text = []
    for cell in (ordered[0], ordered[-1]):
        chain_text.append(f"{cell} at {where[cell][0]:.1f} {where[cell][1]:.1f} um")
        for stage in chain(tree, sinks["ss"][cell]["parent"]) + [cell]:
            extracted = float(tree[stage]["out_late_ps"]) if stage in tree else late["ss", stage]
            placed = where.get(stage, (float("nan"), float("nan")))
            guess = f"{estimate[stage]:7.1f}" if stage in estimate else "      -"
            label = tree[stage]["master"] if stage in tree else sinks["ss"][stage]["master"]
            chain_text.append(f"  {stage:46s} {label:22s} {placed[0]:6.1f} {placed[1]:6.1f}  estimate {guess}  extracted {extracted:6.1f}")

    # hold: every hold buffer on the worst hold path of some endpoint, at either corner
    netlist_text = arguments.netlist.read_text()
    hold_cells = re.findall(r"^\s*(\S+)\s+(hold\d+)\s*\(", netlist_text, re.MULTILINE)
    hold_masters = Counter(master for master, _ in hold_cells)
    reference = {}
    for corner in CORNERS:
        log = (folder / f"{corner}.log").read_text() if (folder / f"{corner}.log").is_file() else ""
        match = re.search(r"port delays of \S+ refer to (\S+)", log)
        reference[corner] = match.group(1) if match else ""

    def launch_cell(pin, corner):
        if "/" not in pin:
            return reference[corner], "port"
        cell = pin.rsplit("/", 1)[0]
        return cell, arrival_class(cell)

    endpoints = defaultdict(dict)
    for corner in CORNERS:
        for row in read_tsv(folder / f"{corner}_hold.tsv"):
            start, start_class = launch_cell(row["startpoint"], corner)
            end = row["endpoint"].rsplit("/", 1)[0] if "/" in row["endpoint"] else row["endpoint"]
            end_class = arrival_class(end)
            skew = None
            if (corner, start) in middle and (corner, end) in middle and "lane_pin" not in (start_class, end_class):
                skew = middle[corner, end] - middle[corner, start]
            slack = float(row["slack_ps"])
            endpoints[row["endpoint"]][corner] = {
                "classes": (start_class, end_class), "skew": skew, "slack": slack,
                "bare": slack - float(row["hold_delay_ps"]),
                "buffers": [name for name in row["hold_names"].split(",") if name]}

    owner = {}
    for endpoint, corners in endpoints.items():
        need = max(HOLD_MARGIN - entry["bare"] for entry in corners.values())
        governing = max(corners, key=lambda corner: HOLD_MARGIN - corners[corner]["bare"])
        entry = corners[governing]
        share = 0.0
        if need > 0 and entry["skew"] is not None:
            share = min(max(entry["skew"], 0.0), need) / need
        for corner in corners.values():
            for buffer in corner["buffers"]:
                if buffer not in owner or need > owner[buffer][0]:
                    owner[buffer] = (need, share, entry["classes"], endpoint)
    on_paths = len(owner)
    by_classes = Counter(owned[2] for owned in owner.values())
    skew_buffers = sum(owned[1] for owned in owner.values())
    skew_only = sum(1 for owned in owner.values() if owned[1] >= 1.0)
    hold_rows = []
    for classes, count in by_classes.most_common():
        shares = [owned[1] for owned in owner.values() if owned[2] == classes]
        hold_rows.append([classes[0], classes[1], count, f"{sum(shares):.0f}"])

    # setup: worst endpoints of each corner with the skew between their launch and capture
    setup_text = {}
    setup_rows = []
    for corner in CORNERS:
        paths = []
        for row in read_tsv(folder / f"{corner}_setup.tsv"):
            start, start_class = launch_cell(row["startpoint"], corner)
            end = row["endpoint"].rsplit("/", 1)[0] if "/" in row["endpoint"] else row["endpoint"]
            end_class = arrival_class(end)
            skew = None
            if (corner, start) in middle and (corner, end) in middle and "lane_pin" not in (start_class, end_class):
                skew = middle[corner, start] - middle[corner, end]
            paths.append((float(row["slack_ps"]), skew, start_class, end_class, row["startpoint"], row["endpoint"]))
        paths.sort(key=lambda path: path[0])
        worst = paths[:100]
        skewed = [path for path in worst if path[1] is not None and path[1] > 0]
        late_launch = [path for path in paths if path[2] == "late"]
        early_capture = [path for path in paths if path[3] == "early"]
        setup_rows.append([corner.upper(), f"{paths[0][0]:.1f}", len(skewed),
                           f"{mean([path[1] for path in skewed]):.1f}" if skewed else "-",
                           f"{late_launch[0][0]:.1f} ({late_launch[0][1]:+.1f})" if late_launch else "-",
                           f"{early_capture[0][0]:.1f} ({early_capture[0][1]:+.1f})" if early_capture else "-"])
        setup_text[corner] = [f"{path[0]:7.1f}  skew {path[1]:+6.1f}  {path[2]:>6s} -> {path[3]:<6s}  {path[4]} -> {path[5]}"
                              for path in paths[:8] if path[1] is not None]

    text = ["Register groups", "---------------", "",
            f"Late arrival of the rising clock in ps, {len(registers)} registers, mean {centre['ss']:.1f} ps at SS "
            f"and {centre['ff']:.1f} ps at FF.\n", table(group_header, group_rows),
            "Along the spine", "---------------", "", table(["x (um)", "registers", "SS mean", "SS min", "SS max",
                                                             "FF mean", "FF min", "FF max"], band_rows),
            "By depth", "--------", "", table(["depth", "registers", "SS mean", "SS min", "SS max"], depth_rows)]
    if load_rows:
        text += ["Load of the macros' clock buffers", "---------------------------------", "",
                 "Placement estimate at SS of the tree without and with the buffers that clock the cache macros, "
                 "for the groups that move by 1 ps or more.\n",
                 table(["module", "gate", "registers", "without", "with", "shift"], load_rows)]
    text += ["Earliest and latest clock path", "------------------------------", "", "::", ""]
    text += ["  " + line for line in chain_text] + [""]
    text += ["Hold buffers", "------------", "",
             f"{len(hold_cells)} hold buffers in the netlist ({', '.join(f'{count} {master}' for master, count in hold_masters.most_common())}). "
             f"{on_paths} lie on the worst hold path of an endpoint at SS or FF. The skew share is the part of each "
             f"endpoint's padding (to {HOLD_MARGIN:.0f} ps) that the capture's later arrival accounts for, at the "
             f"corner that needs the most padding; {skew_buffers:.0f} buffers' worth in all, {skew_only} buffers "
             f"where the skew alone calls for the padding.\n",
             table(["launch", "capture", "buffers", "skew share"], hold_rows),
             "Setup", "-----", "",
             table(["corner", "worst slack", "of worst 100 with skew > 0", "their mean skew",
                    "worst from a late launch", "worst into an early capture"], setup_rows)]
    for corner in CORNERS:
        text += [f"Worst setup paths at {corner.upper()}::", ""] + ["  " + line for line in setup_text[corner]] + [""]
    (folder / "skew.rst").write_text("\n".join(text))

    print(f"clock groups: {len(registers)} registers in {len(groups)} groups, SS {min(late['ss', c] for c in registers):.1f} "
          f"to {max(late['ss', c] for c in registers):.1f} ps, FF {min(late['ff', c] for c in registers):.1f} to "
          f"{max(late['ff', c] for c in registers):.1f} ps")
    print(f"clock groups: {len(hold_cells)} hold buffers, {on_paths} on worst hold paths, {skew_buffers:.0f} buffers' worth for skew")
    print(f"clock groups: tables in {folder / 'skew.rst'}")


if __name__ == "__main__":
    main()
