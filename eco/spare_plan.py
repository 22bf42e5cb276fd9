#!/usr/bin/env python3
"""Places the spare-cell clusters of one level on free sites of its final layout.

Hot-spot clusters come first, each at the centroid of its registers. Further clusters are chosen greedily,
each at the free place that covers the most standard cells not yet within reach of a cluster, until every
cell is covered. Each cluster is then laid out with its tie cells stacked at the free place nearest its planned
centre and its other cells packed into the free runs nearest them. Placements that leave a cell or a hot spot out of reach get
another round.
"""

import argparse
import re
import sys

import numpy as np

SITE_WIDTH = 54
REGISTER = re.compile(r"^(SDF|DFF)")
ROW_HEIGHT = 270
SUFFIX = "_ASAP7_75t_R"

REGULAR = [("inv", "INVx1", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("aoi22", "AOI22x1", 1),
           ("oai22", "OAI22x1", 1), ("ao22", "AO22x1", 1), ("xor2", "XOR2x1", 1), ("buf", "BUFx2", 1),
           ("hold", "HB1xp67", 2), ("sdfh", "SDFHx1", 1)]
# cells with shapes of their own on M2 go only where those shapes keep a spacing from other nets' M2
# wiring; others where that wiring covers at most this share of their area, so that their pins keep a way in
METAL2_CELLS = {"SDFHx1" + SUFFIX, "XOR2x1" + SUFFIX, "DFFASRHQNx1" + SUFFIX}
METAL2_SHARE = 0.3
EXTRA = {"plain": [], "stage10": [("and2", "AND2x2", 3)], "crossing": [("dffasr", "DFFASRHQNx1", 1)]}


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_cell_shapes(paths, masters, layer):
    """Each named cell's shapes on one layer (pins and obstructions), as boxes in microns."""
    shapes = {m: [] for m in masters}
    for path in paths:
        macro = None
        current = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in shapes else None
            elif macro and words[0] == "LAYER":
                current = words[1]
            elif macro and words[0] == "RECT" and current == layer:
                shapes[macro].append([float(w) for w in words[1:5]])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return shapes


def read_vias(paths, layer):
    """Each via's shapes on one metal layer, as boxes about its origin in microns."""
    boxes = {}
    for path in paths:
        via = None
        current = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = words[1]
                boxes[via] = []
            elif via and words[0] == "LAYER":
                current = words[1]
            elif via and words[0] == "RECT" and current == layer:
                boxes[via].append([float(w) for w in words[1:5]])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return boxes


def wiring_raster(path, layer, width, vias, units, die, pitch_x, pitch_y):
    """Boolean raster of the signal nets' wiring on one layer (segments, patches and via pads)."""
    raster = np.zeros((die[3] // pitch_y + 1, die[2] // pitch_x + 1), dtype=bool)
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")
    half = width // 2

    def mark(left, bottom, right, top):
        raster[max(0, int(bottom // pitch_y)):max(0, int(-(-top // pitch_y))),
               max(0, int(left // pitch_x)):max(0, int(-(-right // pitch_x)))] = True

    section = False
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s*(.*)", line)
        if not match:
            continue
        current = match.group(1)
        last = None
        for x, y, extension, *rect, word in token.findall(match.group(2)):
            if x:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and current == layer:
                    stretch = int(extension) if extension else half
                    mark(min(last[0], point[0]) - stretch, min(last[1], point[1]) - stretch,
                         max(last[0], point[0]) + stretch, max(last[1], point[1]) + stretch)
                last = point
            elif rect[0]:
                if current == layer and last is not None:
                    a, b, c, d = (int(v) for v in rect)
                    mark(last[0] + a, last[1] + b, last[0] + c, last[1] + d)
            elif word in vias and last is not None:
                for a, b, c, d in vias[word]:
                    mark(last[0] + a * units, last[1] + b * units, last[0] + c * units, last[1] + d * units)
            elif word.startswith("+") or word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"):
                continue
    return raster


def read_def(path):
    design = {"rows": [], "components": [], "blockages": []}
    section = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    unplaced = re.compile(r"^\s*- (\S+) (\S+)")
    for line in open(path):
        if line.startswith("UNITS"):
            design["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("ROW "):
            words = line.split()
            design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7])))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("BLOCKAGES"):
            section = "blockages"
        elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
            section = None
        elif section == "components" and line.lstrip().startswith("-"):
            match = component.match(line)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif unplaced.match(line):
                sys.exit(f"spare plan: component not placed: {line.strip()}")
        elif section == "blockages" and "PLACEMENT" in line:
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["blockages"].append(numbers[-4:])
    return design


class Sites:
    def __init__(self, design, sizes, classes, halo):
        units = design["units"]
        rows = design["rows"]
        self.x0 = min(r[0] for r in rows)
        self.y0 = min(r[1] for r in rows)
        columns = max((r[0] - self.x0) // SITE_WIDTH + r[3] for r in rows)
        lines = max((r[1] - self.y0) // ROW_HEIGHT for r in rows) + 1
        self.valid = np.zeros((lines, columns), dtype=bool)
        self.orient = [None] * lines
        for x, y, orient, count in rows:
            line = (y - self.y0) // ROW_HEIGHT
            start = (x - self.x0) // SITE_WIDTH
            self.valid[line, start:start + count] = True
            self.orient[line] = orient
        self.used = np.zeros_like(self.valid)
        for name, master, x, y, orient in design["components"]:
            kind = classes.get(master, "")
            if kind.startswith("CORE SPACER"):
                continue
            width, height = sizes[master]
            margin = halo if kind.startswith("BLOCK") else 0.0
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.mark(x - margin * units, y - margin * units, x + (width + margin) * units,
                      y + (height + margin) * units)
        for box in design["blockages"]:
            self.mark(*box)
        self.free = self.valid & ~self.used
        self.prefix = np.zeros((lines, columns + 1), dtype=np.int32)
        self.prefix[:, 1:] = np.cumsum(self.free, axis=1)

    def mark(self, left, bottom, right, top):
        first = max(0, int((bottom - self.y0) // ROW_HEIGHT))
        last = min(self.valid.shape[0], int(-(-(top - self.y0) // ROW_HEIGHT)))
        start = max(0, int((left - self.x0) // SITE_WIDTH))
        end = min(self.valid.shape[1], int(-(-(right - self.x0) // SITE_WIDTH)))
        if first < last and start < end:
            self.used[first:last, start:end] = True

    def add_wiring(self, raster, pitch_x, pitch_y):
        self.pitch = (pitch_x, pitch_y)
        self.wiring = np.zeros((raster.shape[0] + 1, raster.shape[1] + 1), dtype=np.int64)
        self.wiring[1:, 1:] = np.cumsum(np.cumsum(raster, axis=0), axis=1)

    def covered(self, line, start, end, margin=0):
        """Share of the sites' area under other nets' wiring on the layer of the raster."""
        left = (self.x0 + (start - margin) * SITE_WIDTH) // self.pitch[0]
        right = -(-(self.x0 + (end + margin) * SITE_WIDTH) // self.pitch[0])
        bottom = (self.y0 + line * ROW_HEIGHT) // self.pitch[1]
        top = -(-(self.y0 + (line + 1) * ROW_HEIGHT) // self.pitch[1])
        total = (self.wiring[top, right] - self.wiring[bottom, right] - self.wiring[top, left]
                 + self.wiring[bottom, left])
        return total / ((right - left) * (top - bottom))

    def shapes_clear(self, line, start, boxes, height, orient, spacing):
        """Whether a cell's own shapes, at this place and with this spacing, touch no other net's wiring."""
        x = self.x0 + start * SITE_WIDTH
        y = self.y0 + line * ROW_HEIGHT
        for left, bottom, right, top in boxes:
            if orient == "FS":
                bottom, top = height - top, height - bottom
            x1 = (x + left - spacing) // self.pitch[0]
            x2 = -(-(x + right + spacing) // self.pitch[0])
            y1 = (y + bottom - spacing) // self.pitch[1]
            y2 = -(-(y + top + spacing) // self.pitch[1])
            if self.wiring[y2, x2] - self.wiring[y1, x2] - self.wiring[y2, x1] + self.wiring[y1, x1]:
                return False
        return True

    def clear(self, line, start, end):
        if line < 0 or line >= self.free.shape[0] or start < 0 or end > self.free.shape[1]:
            return False
        return self.prefix[line, end] - self.prefix[line, start] == end - start

    def take(self, line, start, end):
        self.free[line, start:end] = False
        self.prefix[line, 1:] = np.cumsum(self.free[line])


def cluster_cells(number, kind):
    cells = []
    for function, master, count in REGULAR + EXTRA[kind]:
        for index in range(1, count + 1):
            cells.append((f"spare_{number}_{function}_{index}", function, master + SUFFIX))
    cells.append((f"spare_{number}_tiehi_1", "tiehi", "TIEHIx1" + SUFFIX))
    cells.append((f"spare_{number}_tielo_1", "tielo", "TIELOx1" + SUFFIX))
    return cells


def lay_out(sites, widths, metal2, number, kind, centre, units, reach):
    """Ties stacked at the free place nearest the centre, the other cells packed around them, abutted where
    the free runs allow; returns the cells' places and the cluster's centre."""
    cells = cluster_cells(number, kind)
    want_x = (centre[0] * units - sites.x0) / SITE_WIDTH
    want_y = (centre[1] * units - sites.y0) / ROW_HEIGHT
    window_x = int(reach * units / SITE_WIDTH)
    window_y = int(reach * units / ROW_HEIGHT)
    tie = widths["TIEHIx1" + SUFFIX]
    best = None
    for line in range(int(want_y) - window_y, int(want_y) + window_y + 1):
        for column in range(int(want_x) - window_x, int(want_x) + window_x + 1):
            if (sites.clear(line, column, column + tie) and sites.clear(line + 1, column, column + tie)
                    and sites.covered(line, column, column + tie) <= METAL2_SHARE
                    and sites.covered(line + 1, column, column + tie) <= METAL2_SHARE):
                cost = abs(column + tie / 2 - want_x) * SITE_WIDTH + abs(line + 1 - want_y) * ROW_HEIGHT
                if best is None or cost < best[0]:
                    best = (cost, line, column)
    if best is None:
        return None
    _, tie_line, tie_column = best
    places = []
    for row, cell in ((tie_line, cells[-1]), (tie_line + 1, cells[-2])):
        places.append((cell[0], cell[2], sites.x0 + tie_column * SITE_WIDTH, sites.y0 + row * ROW_HEIGHT,
                       sites.orient[row]))
        sites.take(row, tie_column, tie_column + tie)
    middle_x = tie_column + tie / 2
    middle_y = tie_line + 1
    for name, function, master in sorted(cells[:-2], key=lambda c: -widths[c[2]]):
        width = widths[master]
        best = None
        for line in range(tie_line - window_y, tie_line + window_y + 2):
            if line < 0 or line >= sites.free.shape[0]:
                continue
            row = np.concatenate(([False], sites.free[line], [False])).astype(np.int8)
            edges = np.diff(row)
            for start, end in zip(np.flatnonzero(edges == 1), np.flatnonzero(edges == -1)):
                if end - start < width:
                    continue
                low = max(start, int(middle_x) - window_x)
                high = min(end - width, int(middle_x) + window_x)
                for column in range(low, high + 1):
                    cost = abs(column + width / 2 - middle_x) * SITE_WIDTH + abs(line + 0.5 - middle_y) * ROW_HEIGHT
                    if best is not None and cost >= best[0]:
                        continue
                    if master in METAL2_CELLS:
                        if not sites.shapes_clear(line, column, metal2[master], ROW_HEIGHT, sites.orient[line], 18):
                            continue
                    elif sites.covered(line, column, column + width) > METAL2_SHARE:
                        continue
                    best = (cost, line, column)
        if best is None:
            return None
        _, line, column = best
        places.append((name, master, sites.x0 + column * SITE_WIDTH, sites.y0 + line * ROW_HEIGHT,
                       sites.orient[line]))
        sites.take(line, column, column + width)
    left = min(p[2] for p in places)
    right = max(p[2] + widths[p[1]] * SITE_WIDTH for p in places)
    bottom = min(p[3] for p in places)
    top = max(p[3] for p in places) + ROW_HEIGHT
    return places, ((left + right) / 2 / units, (bottom + top) / 2 / units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", action="append", default=[], help="for the vias' shapes")
    parser.add_argument("--hotspots", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, required=True, help="cell to cluster centre, um")
    parser.add_argument("--hot-reach", type=float, default=15.0)
    parser.add_argument("--margin", type=float, default=1.0, help="kept from both reaches while planning")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--avoid", action="append", default=[],
                        help="PLAN:LOG:DRC of an earlier round; sites of its cells that the router could not serve stay empty")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    missing = sorted({c[1] for c in design["components"]} - set(sizes))
    if missing:
        sys.exit(f"spare plan: no LEF size for {' '.join(missing)}")
    widths = {m: round(sizes[m][0] * units / SITE_WIDTH) for m in sizes}

    hotspots = []
    for line in open(args.hotspots):
        if line.startswith("#") or not line.strip():
            continue
        level, name, kind, pattern = line.split(None, 3)
        if level == args.level:
            hotspots.append((name, kind, re.compile(pattern.strip())))

    points = []
    groups = {name: [] for name, _, _ in hotspots}
    for name, master, x, y, orient in design["components"]:
        kind = classes.get(master, "")
        if not kind.startswith("CORE") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            continue
        if master.startswith("TIE") or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        points.append(centre)
        for group, _, pattern in hotspots:
            if REGISTER.match(master) and pattern.search(name):
                groups[group].append(centre)
    points = np.array(points)
    for group, _, _ in hotspots:
        if not groups[group]:
            sys.exit(f"spare plan: hot spot {group} matches no register")
    targets = {name: np.mean(groups[name], axis=0) for name, _, _ in hotspots}

    sites = Sites(design, sizes, classes, args.halo)
    vias = read_vias(args.lef + args.tech_lef, "M2")
    raster = wiring_raster(args.def_file, "M2", 18, vias, units, design["die"], SITE_WIDTH, 18)
    sites.add_wiring(raster, SITE_WIDTH, 18)
    metal2 = {master: [[round(v * units) for v in box] for box in boxes]
              for master, boxes in read_cell_shapes(args.lef, METAL2_CELLS, "M2").items()}

    # cells of earlier rounds that the router found no way into, or that its wiring met a held wire at
    avoided = 0
    violation = re.compile(r"srcs: (.*)\n\s*bbox = \(\s*([-\d.]+), ([-\d.]+)\) - \(\s*([-\d.]+), ([-\d.]+)\)")
    for triple in args.avoid:
        plan_file, log_file, report_file = triple.split(":")
        shut = set(re.findall(r"No access point for (spare_\w+)/", open(log_file).read()))
        boxes = []
        for sources, *corners in violation.findall(open(report_file).read()):
            if "spare_" in sources:
                boxes.append([float(c) * units for c in corners])
        for line in open(plan_file):
            words = line.split()
            if words[0] != "place":
                continue
            width, height = sizes[words[2]]
            x, y = int(words[3]), int(words[4])
            box = (x - 0.2 * units, y - 0.2 * units, x + (width + 0.2) * units, y + (height + 0.2) * units)
            if words[1] in shut or any(b[0] <= box[2] and b[2] >= box[0] and b[1] <= box[3] and b[3] >= box[1]
                                       for b in boxes):
                sites.mark(x, y, x + width * units, y + height * units)
                avoided += 1
    if avoided:
        sites.free = sites.valid & ~sites.used
        sites.prefix[:, 1:] = np.cumsum(sites.free, axis=1)
        print(f"spare plan: {avoided} sites of earlier rounds avoided")

    # candidates on a 2 um grid, where at least a third of the sites nearby are free
    step = 2.0
    columns_per_step = int(step * units / SITE_WIDTH)
    lines_per_step = int(step * units / ROW_HEIGHT)
    candidates = []
    for line in range(0, sites.free.shape[0] - lines_per_step, lines_per_step):
        block = sites.free[line:line + lines_per_step]
        for column in range(0, sites.free.shape[1] - columns_per_step, columns_per_step):
            if block[:, column:column + columns_per_step].mean() >= 1 / 3:
                candidates.append(((sites.x0 + (column + columns_per_step / 2) * SITE_WIDTH) / units,
                                   (sites.y0 + (line + lines_per_step / 2) * ROW_HEIGHT) / units))
    candidates = np.array(candidates)

    clusters = []  # number, kind, planned centre, hot spots served

    def nearest(point, pool):
        if not pool:
            return None, float("inf")
        distances = [abs(c[2][0] - point[0]) + abs(c[2][1] - point[1]) for c in pool]
        index = int(np.argmin(distances))
        return pool[index], distances[index]

    # hot spots first; one cluster serves several where a common place lies within reach of all of them
    # (a Manhattan ball is a square in u = x + y, v = x - y)
    def common_place(names, reach):
        u = [targets[n][0] + targets[n][1] for n in names]
        v = [targets[n][0] - targets[n][1] for n in names]
        if max(u) - min(u) > 2 * reach or max(v) - min(v) > 2 * reach:
            return None
        middle_u = (max(u) + min(u)) / 2
        middle_v = (max(v) + min(v)) / 2
        return ((middle_u + middle_v) / 2, (middle_u - middle_v) / 2)

    kinds = {name: kind for name, kind, _ in hotspots}
    for name, kind, _ in hotspots:
        for cluster in clusters:
            if kind != "plain" and cluster[1] not in ("plain", kind):
                continue
            place = common_place(cluster[3] + [name], args.hot_reach - args.margin)
            if place is not None:
                cluster[2] = place
                cluster[3].append(name)
                if kind != "plain":
                    cluster[1] = kind
                break
        else:
            clusters.append([len(clusters) + 1, kind, tuple(targets[name]), [name]])

    def uncovered(centres, reach):
        if not centres:
            return np.ones(len(points), dtype=bool)
        centres = np.array(centres)
        best = np.full(len(points), np.inf)
        for centre in centres:
            best = np.minimum(best, np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1]))
        return best > reach

    def grow(fixed_centres, reach):
        open_cells = uncovered(fixed_centres, reach)
        added = []
        while open_cells.any():
            remaining = points[open_cells]
            gains = np.zeros(len(candidates), dtype=np.int64)
            for chunk in range(0, len(candidates), 256):
                part = candidates[chunk:chunk + 256]
                distance = (np.abs(part[:, None, 0] - remaining[None, :, 0])
                            + np.abs(part[:, None, 1] - remaining[None, :, 1]))
                gains[chunk:chunk + 256] = (distance <= reach).sum(axis=1)
            choice = candidates[int(np.argmax(gains))]
            if gains.max() == 0:
                sys.exit("spare plan: cells out of reach of every candidate place")
            added.append(tuple(choice))
            open_cells &= np.abs(points[:, 0] - choice[0]) + np.abs(points[:, 1] - choice[1]) > reach
        return added

    # grid clusters on a lattice of diamonds that tile the plane, tried at several offsets, snapped to
    # candidate places, pruned where others cover their cells and grown where snapping left cells out
    reach = args.reach - args.margin
    hot_centres = [c[2] for c in clusters]

    def prune(fixed, grid):
        grid = list(grid)
        while grid:
            centres = np.array(fixed + grid)
            distance = (np.abs(points[:, None, 0] - centres[None, :, 0])
                        + np.abs(points[:, None, 1] - centres[None, :, 1]))
            covered = distance <= reach
            count = covered.sum(axis=1)
            unique = [int((covered[:, len(fixed) + i] & (count == 1)).sum()) for i in range(len(grid))]
            if min(unique) > 0:
                break
            grid.pop(int(np.argmin(unique)))
        return grid

    best_grid = None
    low = points.min(axis=0) - reach
    high = points.max(axis=0) + reach
    for offset_x in np.linspace(0, 2 * reach, 6, endpoint=False):
        for offset_y in np.linspace(0, reach, 3, endpoint=False):
            lattice = []
            for i in range(-40, 40):
                for j in range(-40, 40):
                    x = low[0] + offset_x + reach * (i + j)
                    y = low[1] + offset_y + reach * (i - j)
                    if low[0] <= x <= high[0] and low[1] <= y <= high[1]:
                        lattice.append((x, y))
            lattice = np.array(lattice)
            near = np.zeros(len(lattice), dtype=bool)
            for chunk in range(0, len(lattice), 64):
                part = lattice[chunk:chunk + 64]
                distance = (np.abs(part[:, None, 0] - points[None, :, 0])
                            + np.abs(part[:, None, 1] - points[None, :, 1]))
                near[chunk:chunk + 64] = (distance <= reach).any(axis=1)
            snapped = [tuple(candidates[np.argmin(np.abs(candidates - point).sum(axis=1))]) for point in lattice[near]]
            grid = prune(hot_centres, snapped)
            grid += grow(hot_centres + grid, reach)
            grid = prune(hot_centres, grid)
            if best_grid is None or len(grid) < len(best_grid):
                best_grid = grid
    greedy = prune(hot_centres, grow(hot_centres, reach))
    if len(greedy) < len(best_grid):
        best_grid = greedy
    for centre in best_grid:
        clusters.append([len(clusters) + 1, "plain", centre, []])

    print(f"spare plan: {len(clusters)} clusters planned")

    # the two clusters nearest each stage-10 group carry the extra AND gates
    for name, kind, _ in hotspots:
        if kind != "stage10":
            continue
        order = sorted(clusters, key=lambda c: abs(c[2][0] - targets[name][0]) + abs(c[2][1] - targets[name][1]))
        for cluster in order[:2]:
            if cluster[1] == "plain":
                cluster[1] = "stage10"

    # lay out, then check reach with the centres as placed, and add clusters where cells fell out
    placed = {}
    for attempt in range(4):
        for cluster in clusters:
            number = cluster[0]
            if number in placed:
                continue
            result = lay_out(sites, widths, metal2, number, cluster[1], cluster[2], units, reach=6.0)
            if result is None:
                result = lay_out(sites, widths, metal2, number, cluster[1], cluster[2], units, reach=12.0)
            if result is None:
                sys.exit(f"spare plan: no room for cluster {number} near {cluster[2]}")
            placed[number] = result
        centres = [placed[c[0]][1] for c in clusters]
        extra = grow(centres, args.reach - args.margin / 2) if uncovered(centres, args.reach).any() else []
        late = []
        for name, kind, _ in hotspots:
            point = targets[name]
            distances = [abs(c[0] - point[0]) + abs(c[1] - point[1]) for c in centres]
            if min(distances) > args.hot_reach:
                late.append(name)
        if not extra and not late:
            break
        print(f"spare plan: round {attempt + 1}, {len(extra)} clusters added for reach, {len(late)} for hot spots")
        for centre in extra:
            clusters.append([len(clusters) + 1, "plain", centre, []])
        for name in late:
            kind = next(k for n, k, _ in hotspots if n == name)
            clusters.append([len(clusters) + 1, kind, tuple(targets[name]), [name]])
    else:
        sys.exit("spare plan: reach still missed after four rounds")

    with open(args.plan, "w") as plan:
        for number, kind, centre, served in clusters:
            middle = placed[number][1]
            plan.write(f"cluster {number} {kind} {middle[0]:.3f} {middle[1]:.3f} {','.join(served) or '-'}\n")
            for name, master, x, y, orient in placed[number][0]:
                plan.write(f"place {name} {master} {x} {y} {orient}\n")
    centres = np.array([placed[c[0]][1] for c in clusters])
    reach = np.min(np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1]),
                   axis=1)
    print(f"spare plan: {len(clusters)} clusters, {sum(len(placed[c[0]][0]) for c in clusters)} cells, "
          f"largest reach {reach.max():.1f} um, 95th percentile {np.percentile(reach, 95):.1f} um")
    for name, kind, _ in hotspots:
        point = targets[name]
        distance = np.min(np.abs(centres[:, 0] - point[0]) + np.abs(centres[:, 1] - point[1]))
        print(f"spare plan: hot spot {name} at ({point[0]:.1f}, {point[1]:.1f}) {distance:.1f} um from a cluster")


if __name__ == "__main__":
    main()
