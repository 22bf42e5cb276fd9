import argparse
import collections
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

# The GDS is cut into tiles, each tile's own area grown by its group's border, and each cut is checked
# by one KLayout process with one group of the deck's rules. A marker is kept by the tile that holds its
# centre, so a marker that two tiles both see is counted once.

# Border for every rule but the latch-up rule, in um. The deck's largest distance among them is 2 um (the
# maximum-width rules M8.W.5 and M9.W.5 shrink a shape by 1 um twice); the length filters reach 1.8 um and
# the widest spacing rule (M8.S.8, M9.S.8) 1 um. GATE.AUX.2 and ACTIVE.AUX.3 name 1 mm, but each judges one
# merged shape alone (holes in a gate line, a notch in an active shape), so clipping elsewhere changes neither.
RULE_BORDER = 3.0

# ACTIVE.LUP.1 grows the n and p diffusion by 30 um to find a tap of the other kind, so it gets a border
# of 32 um. It is a window rule of its own, and most of the run's time, so it runs on larger tiles.
LATCHUP_BORDER = 32.0
LATCHUP_RULE = "ACTIVE.LUP.1"
LATCHUP_LAYERS = {(1, 0), (7, 0), (11, 0), (12, 0), (13, 0)}

# Shapes cut by a clip edge break rules within a few tens of nm of it. A marker that comes this close to
# an edge of its clip, other than the die's own edge, may be cut.
CUT_DISTANCE = 0.5


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"drc tiles: the deck has {count} lines for {what}, expected 1")
    return text


def group_decks(deck_path):
    text = deck_path.read_text().replace("\r\n", "\n")

    # one thread and flat input a process, and no tiling of KLayout's own
    text = replace_once(text, r"^tiles\([^)]*\)\s*$", "", "tiles")
    text = replace_once(text, r"^tile_borders\([^)]*\)\s*$", "", "tile_borders")
    text = replace_once(text, r"^deep\s*$", "flat", "deep")
    text = replace_once(text, r"^threads\(\d+\)\s*$", "threads(1)", "threads")
    if len(re.findall(r"^\s*source\(\$in_gds\)\s*$", text, flags=re.MULTILINE)) != 1:
        sys.exit("drc tiles: the deck does not read $in_gds once")

    lines = text.split("\n")
    latchup = [line for line in lines if f'output("{LATCHUP_RULE}"' in line]
    if len(latchup) != 2:
        sys.exit(f"drc tiles: the deck has {len(latchup)} {LATCHUP_RULE} lines, expected 2")
    sections = [index for index, line in enumerate(lines) if line.startswith('info("DRC section")')]
    ends = [index for index, line in enumerate(lines) if line.startswith("</text>")]
    if len(sections) != 1 or len(ends) != 1:
        sys.exit("drc tiles: the deck's DRC section or its end is not found once")
    rules = "\n".join(line for line in lines if line not in latchup)
    latchup_only = "\n".join(lines[:sections[0] + 1] + latchup + lines[ends[0]:])
    return {"rules": rules, "latchup": latchup_only}


def cut_tile(gds, path, box, layers):
    """Write one tile's cut, flat, with the shapes clipped to its box. It runs in a process of its own,
    so that the whole layout is never held by a KLayout run."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    clip = box.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layers and (info.layer, info.datatype) not in layers:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, clip)) & db.Region(clip)
        if not region.is_empty():
            cell.shapes(part.layer(info)).insert(region)
    part.write(str(path))


def die_box(gds):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc tiles: {gds} has {len(tops)} top cells")
    return tops[0].name, tops[0].dbbox()


class Grid:
    def __init__(self, die, size, border):
        self.die = die
        self.border = border
        self.columns = max(1, math.ceil(die.width() / size - 1e-9))
        self.rows = max(1, math.ceil(die.height() / size - 1e-9))
        self.width = die.width() / self.columns
        self.height = die.height() / self.rows

    def own(self, column, row):
        left = self.die.left + column * self.width
        bottom = self.die.bottom + row * self.height
        return db.DBox(left, bottom, left + self.width, bottom + self.height)

    def clip(self, column, row):
        return self.own(column, row).enlarged(self.border, self.border)

    def owner(self, point):
        column = math.floor((point.x - self.die.left) / self.width)
        row = math.floor((point.y - self.die.bottom) / self.height)
        return min(self.columns - 1, max(0, column)), min(self.rows - 1, max(0, row))

    def tiles(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def box_text(box):
    return f"{box.left:.4f},{box.bottom:.4f},{box.right:.4f},{box.top:.4f}"


def run_tile(deck, gds, grid, group, tile, out, timeout):
    column, row = tile
    name = f"{group}_{column}_{row}"
    report = out / f"{name}.lyrdb"
    log = out / f"{name}.log"
    cut = out / f"{name}.gds"
    report.unlink(missing_ok=True)
    layers = ";".join(f"{layer},{datatype}" for layer, datatype in sorted(LATCHUP_LAYERS)) if group == "latchup" else ""
    cut_command = ["/usr/bin/time", "-f", "cut resources: %e s %M kB", sys.executable, __file__, "cut", str(gds),
                   str(cut), box_text(grid.clip(column, row)), layers]
    command = ["/usr/bin/time", "-f", "tile resources: %e s %M kB", "klayout", "-b", "-r", str(deck),
               "-rd", f"in_gds={cut}", "-rd", f"report_file={report}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(cut_command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
            if status == 0:
                status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status == 0:
        cut.unlink()
    seconds = time.time() - start
    memory = 0
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"(cut|tile) resources: ([\d.]+) s (\d+) kB", line)
        if found:
            memory = max(memory, int(found.group(3)))
    failure = None
    if status != 0 or not report.exists():
        failure = f"{name}: KLayout ended with {status}, see {log}"
    return (group, tile), failure, seconds, memory


def marker_shapes(item):
    box = db.DBox()
    shapes = []
    for value in item.each_value():
        if value.is_box():
            shapes.append(db.DPolygon(value.box()))
        elif value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_path():
            shapes.append(value.path().polygon())
        elif value.is_edge():
            shapes.append(db.DPolygon(value.edge().bbox().enlarged(0.001, 0.001)))
        elif value.is_edge_pair():
            shapes.append(value.edge_pair().polygon(0.001))
        else:
            continue
        box += shapes[-1].bbox()
    return box, shapes


def near_cut(box, clip, die):
    return ((clip.left > die.left and box.left < clip.left + CUT_DISTANCE)
            or (clip.right < die.right and box.right > clip.right - CUT_DISTANCE)
            or (clip.bottom > die.bottom and box.bottom < clip.bottom + CUT_DISTANCE)
            or (clip.top < die.top and box.top > clip.top - CUT_DISTANCE))


def merge(grids, out, top_name, merged_path, dbu=0.001):
    """Markers no longer than the border less CUT_DISTANCE lie whole in every tile whose own area they
    touch, and the tile that holds the centre keeps them. Longer ones, and any that a clip edge cuts, may
    be split between tiles: each tile gives the part inside its own area, and the parts of one rule are
    joined, so that touching long markers of one rule count as one."""
    merged = rdb.ReportDatabase("tiled DRC")
    cell = merged.create_cell(top_name)
    categories = {}
    counts = collections.Counter()
    long_parts = collections.defaultdict(db.Region)
    problems = []
    rows = []
    for group, grid in grids.items():
        for tile in grid.tiles():
            column, row = tile
            own = grid.own(column, row)
            clip = grid.clip(column, row)
            report = rdb.ReportDatabase("")
            report.load(str(out / f"{group}_{column}_{row}.lyrdb"))
            kept = 0
            total = 0
            for category in report.each_category():
                if category.name() not in categories:
                    categories[category.name()] = merged.create_category(category.name())
                    categories[category.name()].description = category.description
            for item in report.each_item():
                total += 1
                name = report.category_by_id(item.category_id()).name()
                box, shapes = marker_shapes(item)
                if box.empty():
                    problems.append(f"{group} tile {column} {row}: a {name} marker holds no shape")
                    continue
                short = max(box.width(), box.height()) <= grid.border - CUT_DISTANCE
                if short and not near_cut(box, clip, grid.die):
                    if grid.owner(box.center()) != tile:
                        continue
                    copy = merged.create_item(cell.rdb_id(), categories[name].rdb_id())
                    for value in item.each_value():
                        copy.add_value(value)
                    counts[name] += 1
                    kept += 1
                else:
                    part = db.Region([shape.to_itype(dbu) for shape in shapes]) & db.Region(own.to_itype(dbu))
                    if not part.is_empty():
                        long_parts[name] += part
                        kept += 1
            rows.append((group, column, row, box_text(own), total, kept))

    joined = collections.Counter()
    for name, parts in sorted(long_parts.items()):
        for polygon in parts.merged().each():
            copy = merged.create_item(cell.rdb_id(), categories[name].rdb_id())
            copy.add_value(polygon.to_dtype(dbu))
            copy.add_tag(merged.tag_id("joined across tiles"))
            counts[name] += 1
            joined[name] += 1
    merged.save(str(merged_path))
    return counts, joined, rows, problems


def main():
    if sys.argv[1:2] == ["cut"]:
        gds, path, box, layers = sys.argv[2:6]
        wanted = {tuple(int(value) for value in pair.split(",")) for pair in layers.split(";") if pair}
        cut_tile(gds, path, db.DBox(*[float(value) for value in box.split(",")]), wanted)
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--deck", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--tile", type=float, required=True, help="largest tile edge of most rules, um")
    parser.add_argument("--latchup-tile", type=float, required=True, help="largest tile edge of the latch-up rule, um")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--latchup-jobs", type=int, required=True, help="latch-up tiles at once, at most")
    parser.add_argument("--timeout", type=float, default=5400)
    arguments = parser.parse_args()

    # KLayout reads relative paths from the GDS's folder
    arguments.out = arguments.out.resolve()
    arguments.report = arguments.report.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for old in list(arguments.out.glob("*_*_*.*")):
        old.unlink()
    decks = {}
    for group, text in group_decks(arguments.deck).items():
        decks[group] = arguments.out / f"{group}.lydrc"
        decks[group].write_text(text)

    gds = arguments.gds.resolve()
    top_name, die = die_box(gds)
    grids = {"rules": Grid(die, arguments.tile, RULE_BORDER),
             "latchup": Grid(die, arguments.latchup_tile, LATCHUP_BORDER)}
    for group, grid in grids.items():
        print(f"drc tiles: {top_name} {die}, {group}: {grid.columns} x {grid.rows} tiles of {grid.width:.3f} x "
              f"{grid.height:.3f} um, border {grid.border} um", flush=True)

    # the latch-up tiles take longest, so they start first
    work = [(group, tile) for group in ("latchup", "rules") for tile in grids[group].tiles()]
    start = time.time()

    # the latch-up tiles need the most memory, so only so many of them run at once
    failures = []
    table = {}
    waiting = {"latchup": [tile for group, tile in work if group == "latchup"],
               "rules": [tile for group, tile in work if group == "rules"]}
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        while waiting["latchup"] or waiting["rules"] or running:
            while len(running) < arguments.jobs:
                latchup_running = sum(1 for group in running.values() if group == "latchup")
                if waiting["latchup"] and latchup_running < arguments.latchup_jobs:
                    group = "latchup"
                elif waiting["rules"]:
                    group = "rules"
                else:
                    break
                tile = waiting[group].pop(0)
                future = pool.submit(run_tile, decks[group], gds, grids[group], group, tile, arguments.out,
                                     arguments.timeout)
                running[future] = group
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                del running[future]
                key, failure, seconds, memory = future.result()
                table[key] = (seconds, memory)
                print(f"drc tiles: {key[0]} tile {key[1][0]} {key[1][1]} {'failed' if failure else 'done'} in "
                      f"{seconds:.0f} s, {memory / 1e6:.2f} GB", flush=True)
                if failure:
                    failures.append(failure)
    if failures:
        sys.exit("drc tiles: " + "; ".join(sorted(failures)))

    counts, joined, rows, problems = merge(grids, arguments.out, top_name, arguments.report)
    with open(arguments.out / "tiles.tsv", "w") as stream:
        stream.write("group\tcolumn\trow\town_area_um\tseconds\tpeak_kB\tmarkers_seen\tmarkers_kept\n")
        for group, column, row, own, total, kept in rows:
            seconds, memory = table[(group, (column, row))]
            stream.write(f"{group}\t{column}\t{row}\t{own}\t{seconds:.0f}\t{memory}\t{total}\t{kept}\n")
    print(f"drc tiles: {len(work)} tiles in {time.time() - start:.0f} s, slowest {max(table.values())[0]:.0f} s, "
          f"largest {max(memory for _, memory in table.values()) / 1e6:.2f} GB; "
          f"markers {sum(counts.values())}, of which {sum(joined.values())} joined from parts in several tiles "
          f"({', '.join(f'{name} {count}' for name, count in sorted(joined.items())) or 'none'})", flush=True)
    if problems:
        for problem in problems[:20]:
            print(f"drc tiles: {problem}")
        sys.exit(f"drc tiles: {len(problems)} markers hold no shape")


if __name__ == "__main__":
    main()
