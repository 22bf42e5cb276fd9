import argparse
import collections
import pathlib
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

M2 = (20, 0)
# a lone M2 square of 18 x 18 nm is under the deck's minimum M2 area (M2.A.1)
SQUARE = 0.018


def clear_spot(region, x, y, dbu):
    probe = db.Box(db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1).to_itype(dbu))
    return region.interacting(db.Region(probe)).is_empty()


def find_spot(region, xs, y_from, y_to, dbu):
    y = y_from
    while y < y_to:
        if all(clear_spot(region, x, y, dbu) for x in xs):
            return y
        y += 0.009
    sys.exit("drc probe: no free M2 spot in the cut")


def build(source, window, tile, out):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    box = db.DBox(*window)
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    clip = db.Region(box.to_itype(layout.dbu))
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu))) & clip
        if not region.is_empty():
            cell.shapes(part.layer(layout.get_info(index))).insert(region)

    # one square inside the first tile, one across the edge between the first two tiles
    m2 = db.Region(cell.begin_shapes_rec(part.layer(*M2)))
    inside_x = box.left + tile / 2
    edge_x = box.left + tile + 0.004
    y = find_spot(m2, (inside_x, edge_x), box.bottom + 2.0, box.bottom + tile - 2.0, part.dbu)
    added = []
    for x in (inside_x, edge_x):
        square = db.DBox(x - SQUARE / 2, y - SQUARE / 2, x + SQUARE / 2, y + SQUARE / 2)
        cell.shapes(part.layer(*M2)).insert(square)
        added.append(square)
    gds = out / "probe.gds"
    part.write(str(gds))
    return gds, added


def markers(path):
    report = rdb.ReportDatabase("")
    report.load(str(path))
    found = collections.Counter()
    for item in report.each_item():
        name = report.category_by_id(item.category_id()).name()
        shapes = sorted(value.to_s() for value in item.each_value())
        found[(name, tuple(shapes))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--deck", type=pathlib.Path, required=True)
    parser.add_argument("--stock", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--window", required=True, help="left,bottom,right,top of the cut, um")
    parser.add_argument("--tile", type=float, required=True)
    parser.add_argument("--latchup-tile", type=float, required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--latchup-jobs", type=int, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    window = [float(value) for value in arguments.window.split(",")]
    gds, added = build(arguments.gds, window, arguments.tile, arguments.out)
    here = pathlib.Path(__file__).parent
    reports = {}
    for name, size, latchup_size in (("tiled", arguments.tile, arguments.latchup_tile), ("whole", 1e6, 1e6)):
        reports[name] = arguments.out / f"{name}.lyrdb"
        command = [sys.executable, str(here / "drc_tiles.py"), "--gds", str(gds), "--deck", str(arguments.deck),
                   "--out", str(arguments.out / name), "--report", str(reports[name]), "--tile", str(size),
                   "--latchup-tile", str(latchup_size),
                   "--jobs", str(arguments.jobs), "--latchup-jobs", str(arguments.latchup_jobs)]
        if subprocess.run(command).returncode != 0:
            sys.exit(f"drc probe: the {name} run failed")

    failures = []
    tiled = markers(reports["tiled"])
    whole = markers(reports["whole"])
    if tiled != whole:
        extra = tiled - whole
        lost = whole - tiled
        failures.append(f"tiled and whole runs differ: {sum(extra.values())} markers only tiled, "
                        f"{sum(lost.values())} only whole")
        for (name, shapes), count in list(extra.items())[:5] + list(lost.items())[:5]:
            print(f"drc probe: differs: {name} {' '.join(shapes)} x{count}")
    for square in added:
        hits = sum(count for (name, shapes), count in tiled.items()
                   if name == "M2.A.1" and any(square.contains(db.DPolygon.from_s(shape.split(": ", 1)[-1]).bbox().center())
                                               for shape in shapes if shape.startswith("polygon")))
        print(f"drc probe: added M2 square at {square.center()}: {hits} M2.A.1 marker(s) in the tiled run")
        if hits != 1:
            failures.append(f"the added square at {square.center()} gave {hits} markers, expected 1")
    summary = subprocess.run([sys.executable, str(here / "drc_summary.py"), str(reports["tiled"]), str(arguments.stock)],
                             capture_output=True, text=True)
    print(summary.stdout + summary.stderr)
    if summary.returncode == 0 or "M2.A.1" not in summary.stderr:
        failures.append("the summary did not fail on M2.A.1")
    print(f"drc probe: {sum(tiled.values())} markers tiled, {sum(whole.values())} whole")
    if failures:
        sys.exit("drc probe: FAIL: " + "; ".join(failures))
    print("drc probe: PASS")


if __name__ == "__main__":
    main()
