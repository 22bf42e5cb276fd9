import argparse
import re
import sys

EXTRA_CYCLES = 128
HIGH_INPUTS = re.compile(r"(rst_n|resetn)$")
SHIFT_INPUTS = ("scan_en", "test_mode")
SPARE_NAME = re.compile(r"^spare_(\d+)_")
# a spare flop's inputs and the tie level each must be on
SPARE_TIES = (
    (re.compile(r"^SDF"), {"CLK": "low", "D": "low", "SI": "low", "SE": "low"}),
    (re.compile(r"^DFFASR"), {"CLK": "low", "D": "low", "SETN": "high", "RESETN": "high"}),
    (re.compile(r"^DFF"), {"CLK": "low", "D": "low"}),
)

SHIFT_BODY = """
  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;

  function automatic bit next_bit(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    logic [31:0] state;

    // one pseudo-random stream a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5679 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = next_bit(state);
      end
    end

    // shift, comparing each chain from its length on
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d",
               chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < MINIMUM_COMPARED) failures++;
    end
    if (failures != 0) $fatal(1, "SCAN SHIFT FAIL: %0d chains", failures);
    $display("SCAN SHIFT PASS");
    $finish;
  end
"""


class ScanError(Exception):
    pass


def read_pins(body):
    pins = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        start = index
        while depth:
            character = body[index]
            if character == "\\":
                while not body[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = body[start:index - 1].strip()
        position = index


class Module:
    def __init__(self, name, text):
        self.name = name
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.connections = {}
        self.parent = {}
        for statement in text.split(";"):
            self.statement(statement.strip())

    def statement(self, statement):
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            low_high = (int(declaration.group(4)), int(declaration.group(3))) if declaration.group(2) else None
            for name in declaration.group(5).split(","):
                name = self.name_of(name)
                self.widths[name] = low_high
                if declaration.group(1) == "input":
                    self.inputs.append(name)
                elif declaration.group(1) == "output":
                    self.outputs.append(name)
            return
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            for left, right in zip(self.bits(assignment.group(1)), self.bits(assignment.group(2))):
                self.join(left, right)
            return
        instance = re.match(r"^([A-Za-z_]\w*)\s+(?:#\(.*?\)\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
        if instance:
            name = self.name_of(instance.group(2))
            self.cells[name] = instance.group(1)
            self.connections[name] = read_pins(instance.group(3))

    @staticmethod
    def name_of(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d*'[bBhHdD]", expression):
            return [None]
        if expression.startswith("\\"):
            return [self.name_of(expression)]
        select = re.match(r"^(\w+)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if select:
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{index}]" for index in range(high, low + step, step)]
        span = self.widths.get(expression)
        if span:
            return [f"{expression}[{index}]" for index in range(span[1], span[0] - 1, -1)]
        return [expression]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        if left is None or right is None:
            return
        self.parent[self.find(left)] = self.find(right)

    def index_loads(self, blocks):
        self.loads = {}
        self.drivers = {}
        for instance, cell in self.cells.items():
            for pin, expression in self.connections[instance].items():
                bits = self.bits(expression)
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    net = self.find(bit)
                    bit_index = len(bits) - 1 - position
                    if output_pin(cell, pin, blocks):
                        self.drivers[(instance, pin, bit_index)] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit_index))
        self.port_bits = {}
        for port in self.outputs:
            for bit in self.bits(port):
                self.port_bits.setdefault(self.find(bit), []).append(bit)


def output_pin(cell, pin, blocks):
    if cell in blocks:
        return pin in blocks[cell].module.outputs
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def tie_levels(module):
    levels = {}
    for instance, cell in module.cells.items():
        for prefix, pin, level in (("TIELO", "L", "low"), ("TIEHI", "H", "high")):
            net = module.drivers.get((instance, pin, 0))
            if cell.startswith(prefix) and net is not None:
                levels[net] = level
    return levels


def spare_flops(module):
    levels = tie_levels(module)
    clusters = set()
    tied = {}
    faults = []
    for instance, cell in sorted(module.cells.items()):
        name = SPARE_NAME.match(instance)
        if not name:
            continue
        clusters.add(name.group(1))
        pins = next((pins for pattern, pins in SPARE_TIES if pattern.match(cell)), None)
        if pins is None:
            continue
        loose = []
        for pin, level in pins.items():
            bits = module.bits(module.connections[instance].get(pin, ""))
            net = module.find(bits[0]) if len(bits) == 1 and bits[0] is not None else None
            if levels.get(net) != level:
                loose.append(f"{pin} not {level}")
        if loose:
            state = "half tied" if len(loose) < len(pins) else "not tied"
            faults.append(f"spare flop {instance} is {state} ({', '.join(loose)})")
        else:
            tied[instance] = cell
    return tied, clusters, faults


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise ScanError(f"{path}: {len(modules)} modules, a flat netlist has one")
    return Module(modules[0][0], modules[0][1])


def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$", line.rstrip("\n"))
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise ScanError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
            elif re.match(r"^  \S+$", line.rstrip("\n")) and current is not None:
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            else:
                raise ScanError(f"{path}:{number}: unparsed line")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ScanError(f"{path}: chain {index} says length {chain['length']}, lists {len(chain['flops'])} flops")
    if not chains:
        raise ScanError(f"{path}: no chain")
    return chains


class Level:
    def __init__(self, netlist, report, blocks):
        self.module = read_netlist(netlist)
        self.report = read_report(report)
        self.module.index_loads(blocks)
        spares, clusters, faults = spare_flops(self.module)
        spare_scan = sum(1 for cell in spares.values() if cell.startswith("SDFH"))
        self.spare_note = (f"{self.module.name}: {spare_scan} spare scan flops off the chains, tied "
                           f"({len(clusters)} clusters)")
        if len(spares) > spare_scan:
            self.spare_note += f", other spare flops tied: {len(spares) - spare_scan}"
        if spare_scan != len(clusters):
            faults.append(f"{spare_scan} spare scan flops tied, for {len(clusters)} clusters")
        if faults:
            raise ScanError(f"{netlist}: " + "; ".join(faults))
        self.blocks = blocks
        self.chains = {}
        width = self.module.widths.get("scan_in")
        if "scan_in" not in self.module.inputs or "scan_out" not in self.module.outputs:
            raise ScanError(f"{netlist}: no scan_in or scan_out port")
        indexes = range(width[0], width[1] + 1) if width else [None]
        for index in indexes:
            self.chains[index] = self.trace(index)
        flops = sum(1 for name, cell in self.module.cells.items() if cell.startswith("SDFH") and name not in spares)
        traced = sum(chain["own_flops"] for chain in self.chains.values())
        if flops != traced:
            raise ScanError(f"{netlist}: {flops} scan flops besides tied spares, {traced} on chains")
        for index, chain in self.report.items():
            if index not in self.chains:
                raise ScanError(f"{report}: chain {index} has no scan_in port")
        for index, chain in self.chains.items():
            listed = self.report.get(index)
            if listed is None and chain["own_flops"]:
                raise ScanError(f"{report}: chain {index} missing")
            if listed is not None and listed["flops"] != chain["order"]:
                raise ScanError(f"{report}: chain {index} differs from the netlist")
            chain["clock"] = listed["clock"] if listed else chain.get("clock")

    def ends(self, net):
        module = self.module
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in module.port_bits.get(net, []):
                if re.match(r"^scan_out\b", bit):
                    found.append(("port", bit, inverted))
            for instance, pin, bit_index in module.loads.get(net, []):
                cell = module.cells[instance]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif cell in self.blocks and pin == "scan_in":
                    found.append(("block", (instance, bit_index), inverted))
                elif re.match(r"^(BUF|HB)", cell) and pin == "A":
                    stack.append((module.drivers[(instance, "Y", 0)], inverted))
                elif re.match(r"^(INV|CKINV)", cell) and pin == "A":
                    stack.append((module.drivers[(instance, "Y", 0)], inverted ^ 1))
        return found

    def trace(self, index):
        module = self.module
        port = "scan_in" if index is None else f"scan_in[{index}]"
        target = "scan_out" if index is None else f"scan_out[{index}]"
        net = module.find(port)
        length = 0
        own_flops = 0
        inversions = 0
        order = []
        clock = None
        while True:
            ends = self.ends(net)
            if len(ends) != 1:
                raise ScanError(f"{port}: after {length} flops the chain has {len(ends)} continuations")
            kind, item, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                if item != target:
                    raise ScanError(f"{port} ends at {item}")
                return {"length": length, "inversions": inversions, "own_flops": own_flops, "order": order,
                        "clock": clock}
            if kind == "flop":
                length += 1
                own_flops += 1
                inversions += 1
                order.append(item)
                net = module.drivers[(item, "QN", 0)]
            else:
                instance, bit_index = item
                inner = self.blocks[module.cells[instance]].chains.get(bit_index)
                if inner is None:
                    raise ScanError(f"{instance} has no chain {bit_index}")
                length += inner["length"]
                inversions += inner["inversions"]
                clock = inner["clock"]
                net = module.drivers[(instance, "scan_out", bit_index)]
            if length > 1000000:
                raise ScanError(f"{port}: no end")


def harness(level, path):
    module = level.module
    chains = level.chains
    width = len(chains)
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        if clock not in module.inputs:
            raise ScanError(f"clock {clock} is not an input")
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    lengths = ", ".join(str(chains[index]["length"]) for index in sorted(chains))
    inverted = ", ".join(str(chains[index]["inversions"] % 2) for index in sorted(chains))

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int MINIMUM_COMPARED = {EXTRA_CYCLES};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};")
    lines.append("")
    lines.append("  logic shift_clock = 1'b0;")
    for name in module.inputs + module.outputs:
        span = module.widths[name]
        vector = f"[{span[1]}:{span[0]}] " if span else ""
        if name in module.outputs:
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  wire {vector}{name} = shift_clock;")
        elif name == "scan_in":
            lines.append(f"  logic {vector}{name} = '0;")
        elif name in SHIFT_INPUTS or HIGH_INPUTS.search(name):
            lines.append(f"  wire {vector}{name} = '1;")
        else:
            lines.append(f"  wire {vector}{name} = '0;")
    lines.append("")
    lines.append("  always #5.0 shift_clock = !shift_clock;")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    ports = module.inputs + module.outputs
    for position, name in enumerate(ports):
        comma = "," if position < len(ports) - 1 else ""
        lines.append(f"    .{name} ({name}){comma}")
    lines.append("  );")
    lines.append("")
    lines.append(SHIFT_BODY.rstrip("\n"))
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", action="append", default=[], help="NETLIST,CHAINS of a hardened block")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            netlist, report = entry.split(",")
            block = Level(netlist, report, {})
            blocks[block.module.name] = block
            print(block.spare_note)
        level = Level(arguments.netlist, arguments.chains, blocks)
        print(level.spare_note)
        harness(level, arguments.harness)
    except (ScanError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    with open(arguments.summary, "w") as handle:
        handle.write(f"{'chain':>6}{'clock':>10}{'length':>8}{'inversions':>12}\n")
        for index in sorted(level.chains):
            chain = level.chains[index]
            handle.write(f"{index:>6}{chain['clock']:>10}{chain['length']:>8}{chain['inversions']:>12}\n")
    with open(arguments.summary) as handle:
        sys.stdout.write(handle.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
