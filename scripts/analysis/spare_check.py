#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import numpy as np

FUNCTIONS = {
    "inv": "INV", "nand2": "NAND2", "nor2": "NOR2", "aoi22": "AOI22", "oai22": "OAI22", "ao22": "AO22",
    "xor2": "XOR2", "buf": "BUF", "hold": "HB1", "sdfh": "SDFH", "and2": "AND2", "dffasr": "DFFASRHQN",
    "tiehi": "TIEHI", "tielo": "TIELO",
}
PLANNED = {
    "inv": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "ao22": "AO22x1", "xor2": "XOR2x1", "buf": "BUFx2", "hold": "HB1xp67", "sdfh": "SDFHx1", "and2": "AND2x2",
    "dffasr": "DFFASRHQNx1", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
REGULAR = {"inv": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "ao22": 1, "xor2": 1, "buf": 1, "hold": 2,
           "sdfh": 1, "tiehi": 1, "tielo": 1}
ORDER = list(FUNCTIONS)
VT_SUFFIX = "_ASAP7_75t_R"
TIES = ("tiehi", "tielo")
FLOP_FUNCTIONS = ("sdfh", "dffasr")

SPARE = re.compile(r"spare_(.+)_(" + "|".join(FUNCTIONS) + r")_(\d+)$")
FAMILY = re.compile(r"([A-Z][A-Za-z0-9_]*?)(?:xp?\d\w*)?_ASAP7_75t_\w+$")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
FILL_NAME = re.compile(r"(ECO_|SPARE_)?FILLER")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
OTHER_KEYWORDS = {"SOURCE", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY",
                  "GENERATE", "FOREIGN"}
SIMPLE = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")

LEVEL_LIMITS = {
    "lane": {"reach": 25.0, "util_target": 52.0, "spare_area": 50.0},
    "top": {"reach": 30.0, "util_target": None, "spare_area": None},
}


class CheckError(Exception):
    pass


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        macro = site = None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if macro is None and site is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": None, "size": None}
                    elif words[0] == "SITE" and len(words) == 2:
                        site = {"name": words[1], "size": None}
                    continue
                current = macro or site
                if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
                    if current["size"] is None:
                        raise CheckError(f"{path}:{number}: {current['name']} has no SIZE")
                    if macro is not None:
                        if macro["class"] is None:
                            raise CheckError(f"{path}:{number}: {macro['name']} has no CLASS")
                        masters.setdefault(macro["name"], macro)
                    else:
                        sites.setdefault(site["name"], site["size"])
                    macro = site = None
                elif words[0] == "SIZE":
                    try:
                        current["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number}: cannot read SIZE of {current['name']}")
                elif words[0] == "CLASS" and macro is not None:
                    macro["class"] = " ".join(words[1:]).rstrip(";").split()
        if macro or site:
            raise CheckError(f"{path}: end of file inside {(macro or site)['name']}")
    return masters, sites


def parse_component(statement):
    match = SIMPLE.match(statement)
    if match:
        name, master, status, x, y, orient = match.groups()
        if orient not in ORIENTATIONS:
            return None
        return name, master, status, int(x), int(y), orient
    if not statement.endswith(" ;") or not statement.startswith("- "):
        return None
    groups = statement[:-2].split(" + ")
    head = groups[0].split()
    if len(head) != 3:
        return None
    placed = None
    for group in groups[1:]:
        words = group.split()
        if not words:
            return None
        if words[0] in PLACEMENT:
            if placed or len(words) != 6 or words[1] != "(" or words[4] != ")" or words[5] not in ORIENTATIONS:
                return None
            try:
                placed = (words[0], int(words[2]), int(words[3]), words[5])
            except ValueError:
                return None
        elif words[0] == "UNPLACED":
            if placed or len(words) != 1:
                return None
            placed = ("UNPLACED", 0, 0, "N")
        elif words[0] not in OTHER_KEYWORDS or len(words) < 2:
            return None
    if placed is None:
        placed = ("UNPLACED", 0, 0, "N")
    return (head[1], head[2]) + placed


class Layout:
    def __init__(self, path, masters, sites, dropped):
        self.path = path
        self.masters = masters
        self.sites = sites
        self.dropped = set(dropped)
        self.units = None
        self.die = None
        self.rows = []
        self.declared = None
        self.count = 0
        self.areas = Counter()
        self.counts = Counter()
        self.cells = []
        self.registers = []
        self.spares = []
        self.ignored = Counter()
        self.problems = []
        self.read()

    def read(self):
        state = "head"
        statement = ""
        start = number = 0
        try:
            handle = open(self.path)
        except OSError as error:
            raise CheckError(f"cannot read DEF {self.path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                if state == "components":
                    text = line.strip()
                    if not statement:
                        if text.startswith("END COMPONENTS"):
                            state = "tail"
                            break
                        if not text:
                            continue
                        start = number
                    statement = f"{statement} {text}" if statement else text
                    if statement.endswith(";"):
                        self.component(statement, start)
                        statement = ""
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise CheckError(f"{self.path}:{number}: only a rectangular DIEAREA is read")
                    self.die = points
                elif words[0] == "ROW":
                    self.row(words, number)
                elif words[0] == "COMPONENTS":
                    if self.units is None or self.die is None:
                        raise CheckError(f"{self.path}:{number}: COMPONENTS before UNITS and DIEAREA")
                    try:
                        self.declared = int(words[1])
                    except (IndexError, ValueError):
                        raise CheckError(f"{self.path}:{number}: cannot read the COMPONENTS count")
                    state = "components"
        if state == "head":
            raise CheckError(f"{self.path}: no COMPONENTS section")
        if state == "components":
            raise CheckError(f"{self.path}:{number}: end of file inside COMPONENTS, {self.count} of "
                             f"{self.declared} read")
        if self.count != self.declared:
            raise CheckError(f"{self.path}: COMPONENTS declares {self.declared}, {self.count} read")
        if not self.rows:
            raise CheckError(f"{self.path}: no ROW")

    def row(self, words, number):
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        try:
            site = words[2]
            x, y = int(words[3]), int(words[4])
            along, across = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
            step_y = int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0
        except (IndexError, ValueError):
            raise CheckError(f"{self.path}:{number}: cannot read ROW")
        if site not in self.sites:
            raise CheckError(f"{self.path}:{number}: site {site} is in none of the LEFs given")
        width, height = (round(value * self.units) for value in self.sites[site])
        self.rows.append((x, y, x + (along - 1) * step_x + width, y + (across - 1) * step_y + height))

    def component(self, statement, number):
        self.count += 1
        parsed = parse_component(statement)
        if parsed is None:
            raise CheckError(f"{self.path}:{number}: cannot read component: {statement[:100]}")
        raw, master_name, status, x, y, orient = parsed
        name = raw.replace("\\", "")
        master = self.masters.get(master_name)
        if master is None:
            raise CheckError(f"{self.path}:{number}: master {master_name} of {name} is in none of the LEFs given")
        spare = SPARE.match(name)
        if name.startswith("spare_") and not spare:
            raise CheckError(f"{self.path}:{number}: {name} does not follow spare_<cluster>_<function>_<index>")
        if spare and spare.group(1) in self.dropped:
            self.ignored[spare.group(1)] += 1
            return
        kind = self.kind_of(name, master, number)
        if spare:
            if kind not in ("cell", "tie"):
                raise CheckError(f"{self.path}:{number}: spare cell {name} is of CLASS {' '.join(master['class'])}")
            kind = "spare"
        if status == "UNPLACED":
            if kind != "fill":
                self.problems.append(f"{name} ({master_name}) is not placed")
            return
        width, height = master["size"]
        if orient in TURNED:
            width, height = height, width
        left, bottom = x / self.units, y / self.units
        box = (left, bottom, left + width, bottom + height)
        area = master["size"][0] * master["size"][1]
        self.areas[kind] += area
        self.counts[kind] += 1
        if spare:
            self.spares.append((spare.group(1), spare.group(2), name, master_name, box, area))
            return
        if kind == "cell":
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            self.cells.append((centre, name, master_name))
            if REGISTER.match(master_name):
                self.registers.append((centre, name))

    def kind_of(self, name, master, number):
        category = master["class"]
        subclass = category[1] if len(category) > 1 else None
        if category[0] == "BLOCK":
            return "macro"
        if category[0] == "ENDCAP":
            return "tap"
        if category[0] != "CORE":
            raise CheckError(f"{self.path}:{number}: {name} is of CLASS {' '.join(category)}")
        if FILL_NAME.match(name) and subclass != "SPACER":
            raise CheckError(f"{self.path}:{number}: {name} is named as fill but is CLASS {' '.join(category)}")
        if subclass == "SPACER":
            return "fill"
        if subclass == "WELLTAP":
            return "tap"
        if subclass in ("TIEHIGH", "TIELOW") or family(master["name"]) in ("TIEHI", "TIELO"):
            return "tie"
        if subclass not in (None, "ANTENNACELL", "FEEDTHRU"):
            raise CheckError(f"{self.path}:{number}: {name} is of CLASS {' '.join(category)}")
        return "cell"

    def core(self):
        left = min(row[0] for row in self.rows) / self.units
        bottom = min(row[1] for row in self.rows) / self.units
        right = max(row[2] for row in self.rows) / self.units
        top = max(row[3] for row in self.rows) / self.units
        return left, bottom, right, top


class Cluster:
    def __init__(self, name):
        self.name = name
        self.cells = []
        self.functions = Counter()
        self.families = Counter()
        self.area = 0.0

    def add(self, function, name, master, box, area):
        self.cells.append((function, name, master, box))
        self.functions[function] += 1
        self.families[family(master)] += 1
        self.area += area

    def finish(self):
        boxes = np.array([cell[3] for cell in self.cells])
        self.box = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())
        self.centre = ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


def read_hotspots(path, level):
    spots = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read hot spots {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) != 4 or fields[2] not in ("plain", "stage10", "crossing"):
                raise CheckError(f"{path}:{number}: expected level, name, plain|stage10|crossing and a pattern")
            if fields[0] != level:
                continue
            try:
                pattern = re.compile(fields[3].strip())
            except re.error as error:
                raise CheckError(f"{path}:{number}: bad pattern: {error}")
            spots.append((fields[1], fields[2], pattern))
    if not spots:
        raise CheckError(f"{path}: no hot spot of level {level}")
    return spots


def manhattan(points, centres):
    return np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])


def nearest_distances(points, centres, chunk=20000):
    best = np.empty(len(points))
    for first in range(0, len(points), chunk):
        best[first:first + chunk] = manhattan(points[first:first + chunk], centres).min(axis=1)
    return best


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.rjust(width) if column else value.ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    return lines


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, *lines):
        self.lines.extend(lines)

    def fail(self, message):
        self.failures.append(message)
        self.lines.append(f"FAIL: {message}")


def check(args, report):
    limits = dict(LEVEL_LIMITS[args.level])
    for key in ("reach", "util_target", "spare_area"):
        if getattr(args, key) is not None:
            limits[key] = getattr(args, key)

    masters, sites = read_lefs(args.lef)
    spots = read_hotspots(args.hotspots, args.level)
    layout = Layout(args.def_path, masters, sites, args.drop_cluster)
    report.add(f"spare check: {args.level}, {args.def_path}")
    if args.drop_cluster:
        left_out = [f"cluster {name} ({layout.ignored[name]} cells)" for name in args.drop_cluster]
        report.add(f"left out: {', '.join(left_out)}")
        for name in args.drop_cluster:
            if not layout.ignored[name]:
                report.fail(f"no cluster {name} to leave out")
    for problem in layout.problems:
        report.fail(problem)

    # clusters
    clusters = {}
    for cluster_name, function, name, master, box, area in layout.spares:
        clusters.setdefault(cluster_name, Cluster(cluster_name)).add(function, name, master, box, area)
    report.add("")
    ordered = sorted(clusters.values(), key=lambda cluster: (len(cluster.name), cluster.name))
    for cluster in ordered:
        cluster.finish()
    present = [function for function in ORDER if any(cluster.functions[function] for cluster in ordered)]
    rows = []
    for cluster in ordered:
        rows.append([cluster.name, f"{cluster.centre[0]:.2f}", f"{cluster.centre[1]:.2f}"]
                    + [cluster.functions[function] or "-" for function in present]
                    + [len(cluster.cells), f"{cluster.area:.2f}"])
    totals = Counter()
    for cluster in ordered:
        totals.update(cluster.functions)
    rows.append(["total", "", ""] + [totals[function] for function in present]
                + [sum(totals.values()), f"{sum(cluster.area for cluster in ordered):.2f}"])
    report.add(f"Clusters: {len(ordered)}", "")
    if ordered:
        report.add(*table(["cluster", "x_um", "y_um"] + present + ["cells", "um2"], rows))
        report.add("")
    else:
        report.fail("no spare cell (spare_<cluster>_<function>_<index>) in the layout")

    for cluster in ordered:
        short = [f"{function} {cluster.functions[function]} of {count}"
                 for function, count in REGULAR.items() if cluster.functions[function] < count]
        if short:
            report.fail(f"cluster {cluster.name} lacks {', '.join(short)}")
        for function, name, master, box in cluster.cells:
            if family(master) != FUNCTIONS[function]:
                report.fail(f"{name} is {master}, not of family {FUNCTIONS[function]}")
            elif master != PLANNED[function] + VT_SUFFIX:
                report.add(f"note: {name} is {master}, planned {PLANNED[function] + VT_SUFFIX}")

    # area and utilization
    spare_ties = sum(area for _, function, _, _, _, area in layout.spares if function in TIES)
    spare_area = layout.areas["spare"]
    die = [value / layout.units for value in layout.die]
    core = layout.core()
    margin_core = (die[0] + args.core_margin, die[1] + args.core_margin,
                   die[2] - args.core_margin, die[3] - args.core_margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = layout.areas["macro"]
    cell_area = sum(area for kind, area in layout.areas.items() if kind not in ("fill", "macro"))
    utilization = 100 * cell_area / (core_area - macro_area)
    without = 100 * (cell_area - spare_area) / (core_area - macro_area)
    report.add("Area", "")
    report.add(*table(["item", "count", "um2"], [
        ["spare cells without ties", len(layout.spares) - totals["tiehi"] - totals["tielo"],
         f"{spare_area - spare_ties:.2f}"],
        ["spare tie cells", totals["tiehi"] + totals["tielo"], f"{spare_ties:.2f}"],
        ["spare cells", len(layout.spares), f"{spare_area:.2f}"],
        ["other tie cells", layout.counts["tie"], f"{layout.areas['tie']:.2f}"],
        ["other standard cells", layout.counts["cell"], f"{layout.areas['cell']:.2f}"],
        ["taps", layout.counts["tap"], f"{layout.areas['tap']:.2f}"],
        ["standard cells, fill aside", layout.counts["cell"] + layout.counts["tap"] + layout.counts["tie"]
         + len(layout.spares), f"{cell_area:.2f}"],
        ["fill", layout.counts["fill"], f"{layout.areas['fill']:.2f}"],
        ["macros", layout.counts["macro"], f"{macro_area:.2f}"],
    ]))
    report.add("")
    report.add(f"core from rows ({core[0]:.3f}, {core[1]:.3f}) ({core[2]:.3f}, {core[3]:.3f}), {core_area:.2f} um2")
    report.add(f"die less {args.core_margin} um ({margin_core[0]:.3f}, {margin_core[1]:.3f}) "
               f"({margin_core[2]:.3f}, {margin_core[3]:.3f})")
    if max(abs(a - b) for a, b in zip(core, margin_core)) > 0.0005:
        report.fail("the rows' extent is not the die less the core margin, so the core area is in doubt")
    report.add(f"utilization {utilization:.2f}% with the spare cells, {without:.2f}% without")
    if limits["util_target"] is not None:
        if abs(utilization - limits["util_target"]) > args.util_tolerance:
            report.fail(f"utilization {utilization:.2f}% outside {limits['util_target']:g} +/- "
                        f"{args.util_tolerance:g}%")
    else:
        report.add("no utilization target at this level")
    if limits["spare_area"] is not None:
        report.add(f"spare cells and their ties {spare_area:.2f} um2, limit {limits['spare_area']:g} um2")
        if spare_area > limits["spare_area"]:
            report.fail(f"spare cell area {spare_area:.2f} um2 over {limits['spare_area']:g} um2")
    report.add("")

    # spread
    if not ordered:
        return
    centres = np.array([cluster.centre for cluster in ordered])
    if not layout.cells:
        report.fail("no placed standard cell to measure the spread on")
        return
    points = np.array([cell[0] for cell in layout.cells])
    reach = nearest_distances(points, centres)
    worst = int(reach.argmax())
    (x, y), name, master = layout.cells[worst]
    report.add("Spread (Manhattan, cell centre to nearest cluster centre)", "")
    report.add(f"cells {len(points)}, largest {reach.max():.2f} um, "
               f"95th percentile {np.percentile(reach, 95):.2f} um, limit {limits['reach']:g} um")
    report.add(f"farthest cell {name} ({master}) at ({x:.2f}, {y:.2f})")
    outside = int((reach > limits["reach"]).sum())
    if outside:
        report.fail(f"{outside} cells farther than {limits['reach']:g} um from a cluster, "
                    f"largest {reach.max():.2f} um")
    report.add("")

    # hot spots
    problems = []
    rows = []
    crossing_clusters = []
    stage10 = []
    for spot, kind, pattern in spots:
        members = np.array([centre for centre, name in layout.registers if pattern.search(name)])
        if not len(members):
            problems.append(f"hot spot {spot} matches no register")
            continue
        place = members.mean(axis=0)
        distance = manhattan(place[None, :], centres)[0]
        order = np.argsort(distance, kind="stable")
        nearest = ordered[order[0]]
        rows.append([spot, kind, len(members), f"{place[0]:.2f}", f"{place[1]:.2f}", nearest.name,
                     f"{distance[order[0]]:.2f}"])
        if distance[order[0]] > args.hot_reach:
            problems.append(f"hot spot {spot} {distance[order[0]]:.2f} um from its nearest cluster "
                            f"{nearest.name}, limit {args.hot_reach:g} um")
        if kind == "crossing":
            crossing_clusters.append((spot, nearest))
            if not nearest.functions["dffasr"]:
                problems.append(f"crossing {spot}: nearest cluster {nearest.name} holds no dffasr")
        if kind == "stage10":
            stage10.append((spot, [ordered[index] for index in order[:2]]))
    report.add("Hot spots (register centroid to nearest cluster centre, Manhattan)", "")
    report.add(*table(["hot spot", "kind", "registers", "x_um", "y_um", "cluster", "um"], rows))
    report.add(f"limit {args.hot_reach:g} um")
    for message in problems:
        report.fail(message)
    report.add("")
    problems = []

    if crossing_clusters:
        report.add("Flops at the crossings' nearest clusters", "")
        flop_rows = []
        for spot, cluster in crossing_clusters:
            kinds = Counter(master for function, _, master, _ in cluster.cells if function in FLOP_FUNCTIONS)
            flops = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
            flop_rows.append([spot, cluster.name, flops or "none"])
        report.add(*table(["crossing", "cluster", "flops"], flop_rows))
        report.add("")

    if stage10:
        report.add("Capacity of the two clusters nearest each stage-10 hot spot", "")
        capacity_rows = []
        for spot, pair in stage10:
            families = Counter()
            for cluster in pair:
                families.update(cluster.families)
            gates = families["AND2"] + families["AO22"]
            capacity_rows.append([spot, " ".join(cluster.name for cluster in pair), families["AND2"],
                                  families["AO22"], gates, families["NAND2"], families["HB1"]])
            if gates < args.and_minimum:
                problems.append(f"stage-10 hot spot {spot}: {gates} AND-capable gates in clusters "
                                f"{' and '.join(cluster.name for cluster in pair)}, at least {args.and_minimum}")
            if families["HB1"] < args.hold_minimum:
                problems.append(f"stage-10 hot spot {spot}: {families['HB1']} HB1 delay cells in clusters "
                                f"{' and '.join(cluster.name for cluster in pair)}, at least {args.hold_minimum}")
        report.add(*table(["hot spot", "clusters", "AND2", "AO22", "AND-capable", "NAND2", "HB1"], capacity_rows))
        report.add(f"limits: {args.and_minimum} AND-capable, {args.hold_minimum} HB1")
        for message in problems:
            report.fail(message)
        report.add("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVEL_LIMITS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hotspots", default="eco/spare_hotspots.txt")
    parser.add_argument("--report")
    parser.add_argument("--reach", type=float, help="cell to cluster, um (lane 25, top 30)")
    parser.add_argument("--hot-reach", type=float, default=15.0)
    parser.add_argument("--util-target", type=float, help="percent (lane 52, top none)")
    parser.add_argument("--util-tolerance", type=float, default=1.0)
    parser.add_argument("--spare-area", type=float, help="um2 (lane 50, top none)")
    parser.add_argument("--and-minimum", type=int, default=8)
    parser.add_argument("--hold-minimum", type=int, default=4)
    parser.add_argument("--core-margin", type=float, default=1.08)
    parser.add_argument("--drop-cluster", action="append", default=[], metavar="NAME",
                        help="leave out one cluster's cells, to see the check fail")
    args = parser.parse_args()

    report = Report()
    try:
        check(args, report)
    except CheckError as error:
        report.fail(str(error))
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        report.fail(f"{type(error).__name__}: {error}")
    verdict = f"spare check: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)"
    report.add(verdict)
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
