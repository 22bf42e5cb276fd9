#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ("logic", "repair", "hold", "clock", "spare", "tap", "fill", "block", "sram")
KIND_TITLES = {
    "logic": "logic", "repair": "repair buffers", "hold": "hold buffers", "clock": "clock tree", "spare": "spare cells",
    "tap": "taps and edge cells", "fill": "fill", "block": "hardened blocks", "sram": "SRAM macros",
}

# names the layout steps give to the cells they insert, tried in this order on names without hierarchy
NAME_RULES = (
    ("fill", re.compile(r"(ECO_|SPARE_)?(FILLER|DECAP)(_|\d)")),
    ("spare", re.compile(r"spare_\d+_[a-z0-9]+_\d+$")),
    ("tap", re.compile(r"(TAP|PHY_EDGE)_")),
    ("hold", re.compile(r"hold\d+$")),
    ("clock", re.compile(r"(clkbuf|clkload|clkinv|cts|delaybuf)(_|\d)")),
    ("repair", re.compile(r"(rebuffer|split|input|output|load_slew|wire|max_cap|max_length|fanout|clone)\d+$")),
)
PHYSICAL_CLASSES = {"SPACER": "fill", "WELLTAP": "tap", "ENDCAP": "tap"}
CELL_KINDS = ("logic", "repair", "hold", "clock", "spare")

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_COLUMNS = ("LVT", "RVT", "SLVT", "other")
FAMILY = re.compile(r"([A-Z][A-Za-z0-9_]*?)(?:xp?\d\w*)?_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFF|SDF)")
SCAN_IN_PORT = "scan_in"

CLASSES = ("shift only", "scan input", "scan, other start", "both", "functional")
PLACED = {"PLACED", "FIXED", "COVER"}
CONSTANT = ("'const",)


def fail(path, number, message):
    raise SystemExit(f"inventory: {path}:{number}: {message}")


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def vt_of(master):
    match = VT.search(master)
    return VT_NAMES[match.group(1)] if match else "other"


def hierarchical(name):
    return "." in name or "/" in name


def label_of(name):
    if hierarchical(name):
        head = re.split(r"[./]", name, 1)[0]
        return re.sub(r"\[\d+\]", "[*]", head) + ".*"
    return re.match(r"[A-Za-z_]*", name).group().rstrip("_") or "_#_"


def name_kind(name):
    if not hierarchical(name):
        for kind, rule in NAME_RULES:
            if rule.match(name):
                return kind
    return "logic"


class Master:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.category = None
        self.subclass = None
        self.area = None
        self.pins = {}
        self.buses = None
        self.family = family(name)

    def bus(self, base):
        if self.buses is None:
            self.buses = defaultdict(list)
            for pin in self.pins:
                match = re.match(r"(.+)\[(\d+)\]$", pin)
                if match:
                    self.buses[match.group(1)].append(int(match.group(2)))
            for indices in self.buses.values():
                indices.sort(reverse=True)
        return self.buses.get(base)

    def one_pin(self, direction):
        found = [pin for pin, way in self.pins.items() if way == direction]
        return found[0] if len(found) == 1 else None


def read_lef(path, masters):
    if not Path(path).is_file():
        raise SystemExit(f"inventory: no LEF {path}")
    macro = pin = None
    skipping = False
    number = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                elif words[0] == "MACRO":
                    if len(words) != 2:
                        fail(path, number, "MACRO without a single name")
                    macro = Master(words[1], path)
                continue
            if words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif pin is None and words[1] == macro.name:
                    masters.setdefault(macro.name, macro)
                    macro = None
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = None
            elif words[0] == "CLASS":
                macro.category = words[1].rstrip(";")
                macro.subclass = words[2] if len(words) > 3 else None
            elif words[0] == "SIZE":
                try:
                    macro.area = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    fail(path, number, f"cannot read the SIZE of {macro.name}")
    if macro is not None:
        fail(path, number, f"end of file inside MACRO {macro.name}")


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.design = None
        self.kinds = Counter()
        self.areas = Counter()
        self.prefixes = defaultdict(Counter)
        self.vt = defaultdict(Counter)
        self.hold_masters = Counter()
        self.unplaced = Counter()
        self.cells = {}
        self.read()

    def read(self):
        state = "head"
        declared = parsed = 0
        statement = ""
        start = number = 0
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if state == "components":
                    text = line.strip()
                    if not statement:
                        if text.startswith("END COMPONENTS"):
                            if parsed != declared:
                                fail(self.path, number, f"COMPONENTS declares {declared}, {parsed} read")
                            state = "tail"
                            continue
                        if not text:
                            continue
                        if not text.startswith("- "):
                            fail(self.path, number, f"unexpected text in COMPONENTS: {text[:60]}")
                        start = number
                    statement = f"{statement} {text}" if statement else text
                    if statement.endswith(";"):
                        self.component(statement, start)
                        parsed += 1
                        statement = ""
                elif state == "head":
                    words = line.split()
                    if words[:1] == ["DESIGN"] and len(words) > 1:
                        self.design = words[1]
                    elif words[:1] == ["COMPONENTS"]:
                        try:
                            declared = int(words[1])
                        except (IndexError, ValueError):
                            fail(self.path, number, "cannot read the COMPONENTS count")
                        state = "components"
                elif line.startswith("END DESIGN"):
                    state = "done"
                    break
        if state == "head":
            fail(self.path, number, "no COMPONENTS section")
        if state == "components":
            where = f", the component from line {start} unfinished" if statement else ""
            fail(self.path, number, f"end of file inside COMPONENTS after {parsed} of {declared}{where}")
        if state == "tail":
            fail(self.path, number, "end of file before END DESIGN")

    def component(self, statement, number):
        words = statement.split()
        if len(words) < 4 or words[0] != "-" or words.count("-") != 1:
            fail(self.path, number, f"cannot read component: {statement[:80]}")
        name = words[1].replace("\\", "")
        master = self.masters.get(words[2])
        if master is None or master.area is None:
            fail(self.path, number, f"master {words[2]} of {name} has no area in the LEFs given")
        kind = self.kind_of(name, master, number)
        if not PLACED.intersection(words[3:]):
            self.unplaced[kind] += 1
            return
        self.kinds[kind] += 1
        self.areas[kind] += master.area
        self.prefixes[label_of(name), kind][master.family] += 1
        if kind in CELL_KINDS:
            self.vt[kind][vt_of(master.name)] += 1
        if kind == "hold":
            self.hold_masters[master.name] += 1
        if kind != "fill":
            self.cells[name] = master.name

    def kind_of(self, name, master, number):
        kind = name_kind(name)
        if master.category == "BLOCK":
            if kind != "logic":
                fail(self.path, number, f"{name} is named like a {kind} cell but is the block {master.name}")
            return "sram" if master.name.startswith("fakeram") else "block"
        physical = PHYSICAL_CLASSES.get(master.subclass)
        if (physical or kind in ("fill", "tap")) and physical != kind:
            fail(self.path, number, f"{name} is named like a {kind} cell but its master {master.name} "
                                    f"is CLASS {master.category} {master.subclass or ''}".rstrip())
        return kind


TOKEN = re.compile(r"\s*(?:(//.*)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|([()\[\]{}:;,.#=]))")


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            position = 0
            end = len(line.rstrip())
            while position < end:
                match = TOKEN.match(line, position)
                if not match:
                    fail(path, number, f"cannot read {line[position:].strip()[:40]!r}")
                position = match.end()
                comment, escaped, word, constant, digits, mark = match.groups()
                if comment:
                    break
                if escaped:
                    yield "name", escaped[1:], number
                elif word:
                    yield "word", word, number
                elif constant:
                    yield "const", constant, number
                elif digits:
                    yield "number", int(digits), number
                else:
                    yield mark, mark, number


def statements(path):
    current = []
    for token in tokens(path):
        if not current and token[:2] == ("word", "endmodule"):
            yield [token]
            continue
        current.append(token)
        if token[0] == ";":
            yield current
            current = []
    if current:
        fail(path, current[0][2], "statement not closed before the end of file")


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.module = None
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.parents = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.read()
        self.connect()

    def read(self):
        ended = False
        number = 0
        for statement in statements(self.path):
            kind, value, number = statement[0]
            keyword = value if kind == "word" else None
            if ended:
                fail(self.path, number, "text after endmodule, a flat netlist has one module")
            try:
                if keyword == "module":
                    self.module = statement[1][1]
                elif self.module is None:
                    fail(self.path, number, "statement before the module header")
                elif keyword in ("input", "output", "inout", "wire"):
                    self.declare(statement)
                elif keyword == "assign":
                    self.assign(statement)
                elif keyword == "endmodule":
                    ended = True
                else:
                    self.instance(statement)
            except IndexError:
                fail(self.path, statement[-1][2], "statement ends early")
        if not ended:
            fail(self.path, number, "no endmodule")

    def declare(self, statement):
        direction = statement[0][1]
        index = 1
        span = None
        if statement[index][0] == "[":
            if [token[0] for token in statement[index:index + 5]] != ["[", "number", ":", "number", "]"]:
                fail(self.path, statement[index][2], "cannot read the range of a declaration")
            span = (statement[index + 1][1], statement[index + 3][1])
            index += 5
        while True:
            kind, name, number = statement[index]
            if kind not in ("word", "name"):
                fail(self.path, number, f"expected a name in the {direction} declaration")
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            index += 1
            if statement[index][0] == ";":
                return
            if statement[index][0] != ",":
                fail(self.path, statement[index][2], f"unexpected {statement[index][1]} in a declaration")
            index += 1

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [(name, bit) for bit in range(first, last + step, step)]
        return [(name, None)]

    def expression(self, items, index):
        kind, value, number = items[index]
        if kind == "{":
            bits = []
            index += 1
            while True:
                part, index = self.expression(items, index)
                bits += part
                if items[index][0] == ",":
                    index += 1
                elif items[index][0] == "}":
                    return bits, index + 1
                else:
                    fail(self.path, items[index][2], f"unexpected {items[index][1]} in a concatenation")
        if kind == "const":
            return [CONSTANT] * int(value.split("'")[0]), index + 1
        if kind not in ("word", "name"):
            fail(self.path, number, f"unexpected {value} in a connection")
        index += 1
        if items[index][0] != "[":
            return self.bits(value), index
        if items[index + 1][0] != "number":
            fail(self.path, number, f"cannot read the select on {value}")
        first = items[index + 1][1]
        if items[index + 2][0] == "]":
            return [(value, first)], index + 3
        if items[index + 2][0] != ":" or items[index + 3][0] != "number" or items[index + 4][0] != "]":
            fail(self.path, number, f"cannot read the select on {value}")
        last = items[index + 3][1]
        step = -1 if first >= last else 1
        return [(value, bit) for bit in range(first, last + step, step)], index + 5

    def assign(self, statement):
        left, index = self.expression(statement, 1)
        if statement[index][0] != "=":
            fail(self.path, statement[index][2], "expected = in assign")
        right, index = self.expression(statement, index + 1)
        if statement[index][0] != ";" or len(left) != len(right):
            fail(self.path, statement[0][2], "cannot read assign")
        for target, origin in zip(left, right):
            if target != CONSTANT and origin != CONSTANT:
                self.parents[self.find(target)] = self.find(origin)

    def find(self, net):
        while net in self.parents:
            net = self.parents[net]
        return net

    def instance(self, statement):
        kind, master_name, number = statement[0]
        if kind != "word" or statement[1][0] not in ("word", "name") or statement[2][0] != "(":
            fail(self.path, number, f"cannot read statement starting {master_name}")
        name = statement[1][1]
        master = self.masters.get(master_name)
        if master is None:
            fail(self.path, number, f"master {master_name} of {name} is in none of the LEFs given")
        if name in self.instances:
            fail(self.path, number, f"second instance named {name}")
        pins = {}
        index = 3
        while statement[index][0] != ")":
            if statement[index][0] != "." or statement[index + 1][0] not in ("word", "name"):
                fail(self.path, statement[index][2], f"{name}: only named connections are read")
            pin = statement[index + 1][1]
            if statement[index + 2][0] != "(":
                fail(self.path, statement[index][2], f"{name}: cannot read the connection of {pin}")
            index += 3
            bits = []
            if statement[index][0] != ")":
                bits, index = self.expression(statement, index)
            if statement[index][0] != ")":
                fail(self.path, statement[index][2], f"{name}: cannot read the connection of {pin}")
            index += 1
            self.bind(master, name, pin, bits, pins, number)
            if statement[index][0] == ",":
                index += 1
        if statement[index + 1][0] != ";":
            fail(self.path, statement[index][2], f"{name}: text after the connections")
        self.instances[name] = (master, pins, number)

    def bind(self, master, name, pin, bits, pins, number):
        if pin in master.pins:
            if len(bits) > 1:
                fail(self.path, number, f"{name}: {len(bits)} bits on the single pin {pin}")
            pins[pin] = bits[0] if bits else None
            return
        indices = master.bus(pin)
        if not indices:
            fail(self.path, number, f"{name}: {master.name} has no pin {pin}")
        if bits and len(bits) != len(indices):
            fail(self.path, number, f"{name}: {len(bits)} bits on the {len(indices)} bit pin {pin}")
        for bit, net in zip(indices, bits or [None] * len(indices)):
            pins[f"{pin}[{bit}]"] = net

    def connect(self):
        for name, direction in self.ports.items():
            for net in self.bits(name):
                port = ("", net[0] if net[1] is None else f"{net[0]}[{net[1]}]")
                if direction in ("input", "inout"):
                    self.drivers[self.find(net)].append(port)
                if direction in ("output", "inout"):
                    self.loads[self.find(net)].append(port)
        for name, (master, pins, _) in self.instances.items():
            for pin, net in pins.items():
                if net is None or net == CONSTANT:
                    continue
                net = self.find(net)
                direction = master.pins.get(pin)
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((name, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((name, pin))


class HoldTrace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.reach = {}
        self.sources = {}

    def fail(self, name, message):
        fail(self.netlist.path, self.netlist.instances[name][2], f"{name}: {message}")

    def is_buffer(self, name):
        master = self.netlist.instances[name][0]
        return name_kind(name) == "hold" or master.family.startswith(("BUF", "HB"))

    def buffer_pins(self, name):
        master = self.netlist.instances[name][0]
        pins = master.one_pin("INPUT"), master.one_pin("OUTPUT")
        if None in pins:
            self.fail(name, f"{master.name} is not a one input, one output buffer")
        return pins

    def forward(self, name, path=()):
        if name in self.reach:
            return self.reach[name]
        if name in path:
            self.fail(name, "buffer loop")
        input_pin, output_pin = self.buffer_pins(name)
        net = self.netlist.instances[name][1].get(output_pin)
        if net is None or net == CONSTANT:
            self.fail(name, f"output {output_pin} is not connected")
        sinks = self.netlist.loads.get(self.netlist.find(net))
        if not sinks:
            self.fail(name, f"output net {net[0]} has no load")
        reached = set()
        for sink, pin in sinks:
            if sink and self.is_buffer(sink) and pin == self.buffer_pins(sink)[0]:
                reached |= self.forward(sink, path + (name,))
            else:
                reached.add((sink, pin))
        self.reach[name] = frozenset(reached)
        return self.reach[name]

    def source(self, name, path=()):
        if name in self.sources:
            return self.sources[name]
        if name in path:
            self.fail(name, "buffer loop")
        input_pin = self.buffer_pins(name)[0]
        net = self.netlist.instances[name][1].get(input_pin)
        if net == CONSTANT:
            found = ("", "constant")
        elif net is None:
            self.fail(name, f"input {input_pin} is not connected")
        else:
            drivers = self.netlist.drivers.get(self.netlist.find(net), [])
            if len(drivers) != 1:
                self.fail(name, f"input net {net[0]} has {len(drivers)} drivers")
            driver, pin = drivers[0]
            if driver and self.is_buffer(driver):
                found = self.source(driver, path + (name,))
            else:
                found = (driver, pin)
        self.sources[name] = found
        return found

    def sink_kind(self, sink, pin):
        if not sink:
            return "output port"
        master = self.netlist.instances[sink][0]
        if master.category == "BLOCK":
            return "SRAM pin" if master.name.startswith("fakeram") else "block pin"
        if FLOP.match(master.family):
            return pin if pin in ("SI", "D", "SE") else "flop other"
        return "logic input"

    def start_kind(self, driver, pin):
        if not driver:
            if pin == "constant":
                return "constant"
            return "scan_in port" if re.sub(r"\[\d+\]$", "", pin) == SCAN_IN_PORT else "input port"
        master = self.netlist.instances[driver][0]
        if master.category == "BLOCK":
            return "SRAM output" if master.name.startswith("fakeram") else "block output"
        if FLOP.match(master.family):
            return f"flop {pin}"
        return "logic output"

    def classify(self, name):
        sinks = {self.sink_kind(sink, pin) for sink, pin in self.forward(name)}
        start = self.start_kind(*self.source(name))
        if "SI" not in sinks:
            category = "functional"
        elif sinks != {"SI"}:
            category = "both"
        elif start == "flop QN":
            category = "shift only"
        elif start == "scan_in port":
            category = "scan input"
        else:
            category = "scan, other start"
        return category, start, sinks


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def listing(counter, limit=None):
    items = counter.most_common()
    text = ", ".join(f"{key} {count}" for key, count in items[:limit])
    if limit and len(items) > limit:
        text += f", {len(items) - limit} more"
    return text


def cross_check(layout, netlist):
    if layout.design != netlist.module:
        raise SystemExit(f"inventory: {layout.path} holds {layout.design}, {netlist.path} holds {netlist.module}")
    missing = [name for name in layout.cells if name not in netlist.instances and name_kind(name) != "tap"]
    if missing:
        raise SystemExit(f"inventory: {len(missing)} placed instances of {layout.path} are not in {netlist.path}, "
                         f"{missing[0]} first")
    extra = [name for name in netlist.instances if name not in layout.cells]
    if extra:
        raise SystemExit(f"inventory: {len(extra)} instances of {netlist.path} are not placed in {layout.path}, "
                         f"{extra[0]} first")
    changed = [name for name, master in layout.cells.items()
               if name in netlist.instances and netlist.instances[name][0].name != master]
    if changed:
        raise SystemExit(f"inventory: {len(changed)} instances differ in master between the DEF and the netlist, "
                         f"{changed[0]} first")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    began = time.monotonic()

    for path in (arguments.def_path, arguments.netlist):
        if not Path(path).is_file():
            raise SystemExit(f"inventory: no file {path}")
    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    layout = Layout(arguments.def_path, masters)
    netlist = Netlist(arguments.netlist, masters)
    cross_check(layout, netlist)

    # hold buffers
    trace = HoldTrace(netlist)
    holds = sorted(name for name in netlist.instances if name_kind(name) == "hold")
    by_master = defaultdict(Counter)
    starts = defaultdict(Counter)
    sinks = defaultdict(Counter)
    for name in holds:
        category, start, reached = trace.classify(name)
        by_master[netlist.instances[name][0].name][category] += 1
        starts[category][start] += 1
        for kind in sorted(reached):
            sinks[category][kind] += 1
    classes = Counter({category: sum(starts[category].values()) for category in CLASSES})

    # tables
    design = layout.design
    records = []
    output = [f"{design}: {arguments.def_path}, {arguments.netlist}", ""]

    rows = []
    for kind in KINDS:
        rows.append([KIND_TITLES[kind], layout.kinds[kind], f"{layout.areas[kind]:.3f}"])
        records += [("kinds", kind, "instances", layout.kinds[kind]),
                    ("kinds", kind, "area_um2", f"{layout.areas[kind]:.3f}")]
    total = sum(layout.kinds.values())
    rows.append(["total", total, f"{sum(layout.areas.values()):.3f}"])
    output += ["Placed instances by kind", "", table(["kind", "instances", "area (um2)"], rows)]
    if layout.unplaced:
        output.append(f"not placed, so left out: {listing(layout.unplaced)}\n")

    rows = []
    for (label, kind), families in sorted(layout.prefixes.items(),
                                          key=lambda item: (KINDS.index(item[0][1]), -sum(item[1].values()))):
        rows.append([label, kind, sum(families.values()), listing(families, 4 if kind == "logic" else None)])
        for name, count in families.items():
            records.append(("prefixes", label, f"{kind} {name}", count))
    output += ["Name prefixes", "", table(["prefix", "kind", "instances", "master families"], rows)]

    used = [category for category in CLASSES if classes[category] or category != "scan, other start"]
    rows = []
    for master in sorted(layout.hold_masters):
        counts = by_master[master]
        area = layout.hold_masters[master] * masters[master].area
        rows.append([master, layout.hold_masters[master], f"{area:.3f}"] + [counts[category] for category in used])
        records += [("hold_masters", master, "buffers", layout.hold_masters[master]),
                    ("hold_masters", master, "area_um2", f"{area:.3f}")]
        records += [("hold_masters", master, category, counts[category]) for category in used]
    rows.append(["total", sum(layout.hold_masters.values()), f"{layout.areas['hold']:.3f}"]
                + [classes[category] for category in used])
    output += ["Hold buffers by master", "", table(["master", "buffers", "area (um2)"] + list(used), rows)]

    rows = []
    for category in used:
        rows.append([category, classes[category], listing(starts[category]), listing(sinks[category])])
        records.append(("hold_classes", category, "buffers", classes[category]))
        records += [("hold_classes", category, f"from {start}", count) for start, count in starts[category].items()]
        records += [("hold_classes", category, f"reaching {kind}", count) for kind, count in sinks[category].items()]
    output += ["Hold buffers by class", "",
               table(["class", "buffers", "chain starts at", "buffers reaching"], rows)]
    from_ports = starts["functional"]["input port"] + starts["functional"]["scan_in port"]
    output.append(f"functional hold buffers fed from an input port: {from_ports} of {classes['functional']}\n")
    records.append(("hold_classes", "functional", "from any input port", from_ports))

    rows = []
    every = Counter()
    for kind in CELL_KINDS:
        counts = layout.vt[kind]
        every.update(counts)
        rows.append([KIND_TITLES[kind]] + [counts[column] for column in VT_COLUMNS])
        records += [("vt", kind, column, counts[column]) for column in VT_COLUMNS]
    rows.append(["all standard cells"] + [every[column] for column in VT_COLUMNS])
    records += [("vt", "all", column, every[column]) for column in VT_COLUMNS]
    output += ["Threshold voltage of the standard cells (no fill, tap or edge cells)", "",
               table(["kind"] + list(VT_COLUMNS), rows)]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("table\trow\tcolumn\tvalue\n")
        handle.writelines("\t".join(str(value) for value in record) + "\n" for record in records)
    output.append(f"inventory: {design} done in {time.monotonic() - began:.1f} s, {arguments.out}")
    print("\n".join(output))


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    main()
