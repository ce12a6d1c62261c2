#!/usr/bin/env python3
"""Scan shift simulation of the apc gate-level netlist, every chain at once."""

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["L", "SL"]
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))

NOC_CHAIN = 15
PERIOD_NS = 10
FLOP_DELAY_NS = 0.05
HELD_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "noc_rst_n": 1}
CLOCKS = ["clk", "noc_clk"]

FLOP_CELL = re.compile(r"^(SDF|DFF)")
SCAN_CELL = re.compile(r"^SDF")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
EMPTY_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# Flat netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        self.position = 0
        self.top = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.tokenize()
        self.parse()

    def tokenize(self):
        line = 1
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise CheckError(f"{self.path}:{line}: unexpected character {value!r}")
            if kind not in ("space", "comment"):
                self.tokens.append((kind, value, line, match.start(), match.end()))
            line += value.count("\n")
        self.tokens.append(("end", "end of file", line, len(self.text), len(self.text)))

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {message}")

    def identifier(self):
        kind, value = self.peek()[:2]
        if kind == "name":
            self.take()
            return value
        if kind == "escaped":
            self.take()
            return value[1:]
        self.fail(f"expected a name, found {value!r}")

    def integer(self):
        kind, value = self.peek()[:2]
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an integer, found {value!r}")
        self.take()
        return int(value)

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found {self.peek()[1]!r}")
            modules += 1
            if modules > 1:
                self.fail("second module, the netlist must be flat")
            self.parse_module()

    def parse_module(self):
        self.take("module")
        self.top = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif word == "assign":
                self.parse_assign()
            elif self.peek()[0] in ("name", "escaped"):
                self.parse_instance()
            else:
                self.fail(f"unexpected {word!r}")

    def parse_declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds is not None:
                self.ranges[name] = bounds
            if kind != "wire":
                self.directions[name] = kind
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def parse_assign(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        self.assigns.extend(zip(target, source))

    def parse_instance(self):
        cell = self.identifier()
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        spans = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[3]
            bits = [] if self.peek()[1] == ")" else self.expression()
            spans[pin] = (start, self.tokens[self.position - 1][4])
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = Instance(name, cell, pins, spans)

    # Bits are named "net" or "bus[index]", MSB first; constants are "1'b0" and "1'b1"
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if self.peek()[0] == "number":
            return constant_bits(self.take()[1], self)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            return [f"{name}[{index}]" for index in span(msb, lsb)]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in span(*self.ranges[name])]
        return [name]

    def port_bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in span(*self.ranges[name])]
        return [name]


class Instance:
    def __init__(self, name, cell, pins, spans):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.spans = spans

    def bit(self, pin):
        bits = self.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text, netlist):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:]
    if re.search(r"[xXzZ?]", digits):
        netlist.fail(f"constant {text} has unknown bits")
    bits = format(int(digits, base), f"0{int(width)}b")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


# Cell models and their outputs

def kit_copies(out_dir):
    """Writes the L and SL copies of the kit's RVT models and returns their paths."""
    paths = []
    for name in KIT_FILES:
        source = KIT_MODELS / name
        if not source.is_file():
            raise CheckError(f"cell model {source} is missing")
        text = source.read_text()

        # Flop and latch outputs get a delay. The clock tree is zero-delay buffers and clock gates, and a flop
        # clocked a delta later than its neighbour in the chain could otherwise capture the new value.
        if "SEQ" in name:
            text = re.sub(r"^(\s*buf) (\(QN?, int_fwire_IQN?\);)",
                                  rf"\1 #({FLOP_DELAY_NS}) \2", text, flags=re.M)
            scan_flops = re.findall(r"^module SDFH.*?^endmodule", text, flags=re.M | re.S)
            if not scan_flops or not all("buf #" in body for body in scan_flops):
                raise CheckError(f"{source}: the SDFH output buffers were not found for the delay")
        for flavour in FLAVOURS:
            target = out_dir / name.replace("_RVT_", f"_{flavour}_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(target)
    return paths


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        text = path.read_text()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, flags=re.M | re.S):
            pins = set()
            for declared in re.findall(r"^\s*output\s+([\w\s,]+);", body, flags=re.M):
                pins.update(pin.strip() for pin in declared.split(","))
            for declared in re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body):
                pins.add(declared)
            outputs[module] = pins
    return outputs


# Connectivity

class Connectivity:
    def __init__(self, netlist, outputs):
        self.parent = {}
        for target, source in netlist.assigns:
            self.union(target, source)
        self.drivers = {}
        for port in netlist.ports:
            if netlist.directions.get(port) == "input":
                for bit in netlist.port_bits(port):
                    self.drive(self.find(bit), ("port", bit))
        for instance in netlist.instances.values():
            for pin in outputs.get(instance.cell, ()):
                for bit in instance.pins.get(pin, []):
                    self.drive(self.find(bit), (instance, pin))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stays the root, so a net tied through assign reads as the constant
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def drive(self, net, driver):
        if net.startswith("1'b"):
            return
        self.drivers.setdefault(net, []).append(driver)

    def source(self, bit, through):
        """Follows bit back through the cells that pass it on, given as (cell pattern, input pin) pairs."""
        if bit is None:
            return ("unconnected", "pin")
        for _ in range(1000):
            net = self.find(bit)
            if net.startswith("1'b"):
                return ("constant", net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net)
            driver = drivers[0]
            if driver[0] == "port":
                return driver
            instance = driver[0]
            onward = next((pin for pattern, pin in through if pattern.match(instance.cell)), None)
            if onward is None or instance.bit(onward) is None:
                return driver
            bit = instance.bit(onward)
        return ("loop", net)


def describe(driver):
    kind, detail = driver
    if kind == "port":
        return f"port {detail}"
    if kind == "constant":
        return f"constant {detail}"
    if kind == "unconnected":
        return "nothing (pin unconnected)"
    if kind == "undriven":
        return f"undriven net {detail}"
    if kind == "loop":
        return f"a loop of buffers through {detail}"
    if kind == "multiple":
        return f"net {detail} with several drivers"
    return f"{kind.name}/{detail} ({kind.cell})"


# Chain file

def read_chains(path):
    chains = {}
    seen = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: expected <chain> <position> <instance>, found {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        name = fields[2].replace("\\", "")
        if name in seen:
            raise CheckError(f"{path}:{number}: {name} is already listed on line {seen[name]}")
        seen[name] = number
        members = chains.setdefault(chain, {})
        if position in members:
            raise CheckError(f"{path}:{number}: chain {chain} position {position} is listed twice")
        members[position] = name
    ordered = {}
    for chain, members in chains.items():
        if sorted(members) != list(range(len(members))):
            missing = sorted(set(range(max(members) + 1)) - set(members))
            raise CheckError(f"{path}: chain {chain} has no flop at position {missing[0]}")
        ordered[chain] = [members[position] for position in range(len(members))]
    return ordered


# Structure

def check_structure(netlist, wiring, chains, chain_count):
    """Returns the problems of the whole netlist and those of each chain."""
    problems = []
    per_chain = {}
    flops = {name for name, instance in netlist.instances.items() if FLOP_CELL.match(instance.cell)}
    listed = {name for members in chains.values() for name in members}
    unscanned = sorted(name for name in flops if not SCAN_CELL.match(netlist.instances[name].cell))
    if unscanned:
        problems.append(f"{len(unscanned)} flops without scan, first {unscanned[0]} "
                        f"({netlist.instances[unscanned[0]].cell})")
    unlisted = sorted(flops - listed)
    if unlisted:
        problems.append(f"{len(unlisted)} flops in no chain, first {unlisted[0]}")
    extra = sorted(set(chains) - set(range(chain_count)))
    if extra:
        problems.append(f"chain file names chain {extra[0]}, the netlist has {chain_count} chains")

    data_path = [(BUFFER_CELL, "A")]
    clock_path = [(BUFFER_CELL, "A"), (CLOCK_GATE_CELL, "CLK")]
    for chain in range(chain_count):
        members = chains.get(chain, [])
        errors = []
        clocks = set()
        if not members:
            errors.append("no flops in the chain file")
        expected = ("port", f"scan_in[{chain}]")
        for position, name in enumerate(members):
            instance = netlist.instances.get(name)
            if instance is None:
                errors.append(f"position {position}: {name} is not in the netlist")
                expected = None
                continue
            if not SCAN_CELL.match(instance.cell):
                errors.append(f"position {position}: {name} is a {instance.cell}")
                expected = None
                continue
            source = wiring.source(instance.bit("SI"), data_path)
            if expected is not None and source != expected:
                errors.append(f"position {position}: SI of {name} from {describe(source)}, "
                              f"expected {describe(expected)}")
            expected = (instance, "QN")
            enable = wiring.source(instance.bit("SE"), data_path)
            if enable != ("port", "scan_en"):
                errors.append(f"position {position}: SE of {name} from {describe(enable)}, expected port scan_en")
            clock = wiring.source(instance.bit("CLK"), clock_path)
            clocks.add(describe(clock))
        if members and expected is not None:
            source = wiring.source(f"scan_out[{chain}]", data_path)
            if source != expected:
                errors.append(f"scan_out[{chain}] from {describe(source)}, expected {describe(expected)}")
        wanted = "noc_clk" if chain == NOC_CHAIN else "clk"
        if clocks and clocks != {f"port {wanted}"}:
            errors.append("clocked from " + ", ".join(sorted(clocks)) + f", expected {wanted} only")
        per_chain[chain] = errors
    return problems, per_chain


# Testbench

def write_testbench(path, netlist, lengths, cycles, seed):
    chain_count = len(lengths)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int NOC_CHAIN = {NOC_CHAIN};",
        f"  localparam real PERIOD = {PERIOD_NS};",
        "  localparam logic [CHAINS*16-1:0] LENGTHS = {" +
        ", ".join(f"16'd{length}" for length in reversed(lengths)) + "};",
        "",
        "  // Clocks, a quarter period apart",
        "  logic clk = 1'b0;",
        "  logic noc_clk = 1'b0;",
        "  always #(PERIOD / 2) clk = ~clk;",
        "  initial begin",
        "    #(PERIOD / 4);",
        "    forever #(PERIOD / 2) noc_clk = ~noc_clk;",
        "  end",
        "",
        "  wire [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "",
    ]
    connections = []
    for port in netlist.ports:
        direction = netlist.directions.get(port)
        bounds = netlist.ranges.get(port)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if port in CLOCKS or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in HELD_INPUTS:
            connections.append(f".{port}(1'b{HELD_INPUTS[port]})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    lines += ["  // Shift mode throughout, other inputs low",
              f"  {netlist.top} dut ("] + [f"    {text}," for text in connections]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "  );",
        "",
        "  // Each chain takes a new bit on the falling edge of its clock and its output is compared there. A bit",
        "  // sent in cycle n must come back in cycle n + LENGTH, inverted for an odd length.",
        "  for (genvar c = 0; c < CHAINS; c++) begin : chain",
        "    localparam int LENGTH = LENGTHS[c*16 +: 16];",
        "    wire shift_clk = c == NOC_CHAIN ? noc_clk : clk;",
        f"    logic [31:0] state = 32'h{seed:08x} ^ (32'h9e3779b9 * (c + 1));",
        "    logic sent [CYCLES];",
        "    logic stimulus = 1'b0;",
        "    int cycle = 0;",
        "    int compared = 0;",
        "    int errors = 0;",
        "    int first_error = -1;",
        "    assign scan_in[c] = stimulus;",
        "",
        "    always @(negedge shift_clk) begin",
        "      if (cycle < CYCLES && LENGTH > 0) begin",
        "        if (cycle >= LENGTH) begin",
        "          compared++;",
        "          if (scan_out[c] !== (sent[cycle - LENGTH] ^ LENGTH[0])) begin",
        "            if (errors < 3)",
        "              $display(\"mismatch chain %0d cycle %0d expected %b got %b\", c, cycle,",
        "                       sent[cycle - LENGTH] ^ LENGTH[0], scan_out[c]);",
        "            if (errors == 0) first_error = cycle;",
        "            errors++;",
        "          end",
        "        end",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        stimulus = state[0];",
        "        sent[cycle] = state[0];",
        "        cycle++;",
        "      end",
        "    end",
        "",
        "    initial begin",
        "      #((CYCLES + 2) * PERIOD);",
        "      $display(\"result chain %0d length %0d compared %0d errors %0d first %0d\", c, LENGTH,",
        "               compared, errors, first_error);",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    #((CYCLES + 3) * PERIOD);",
        "    $display(\"result done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def empty_modules(path, netlist, outputs):
    """Writes empty modules for the physical-only cells without a model."""
    cells = {}
    for instance in netlist.instances.values():
        if instance.cell not in outputs:
            cells.setdefault(instance.cell, []).append(instance)
    lines = []
    for cell, instances in sorted(cells.items()):
        connected = [instance.name for instance in instances if instance.pins]
        if not EMPTY_CELL.match(cell) or connected:
            raise CheckError(f"no simulation model for {cell} ({instances[0].name})")
        lines.append(f"module {cell};\nendmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout, cwd):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]} could not start: {error}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = [line for line in Path(log).read_text().splitlines() if "sorry: ifnone" not in line][-5:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}: " + " | ".join(tail))
    return seconds


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/apc/final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/apc/scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--extra-cycles", type=int, default=200,
                        help="cycles compared on the longest chain")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5ca11ed)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    args = parser.parse_args()

    try:
        failed = check(args)
    except CheckError as error:
        print(f"error: {error}")
        failed = True
    except Exception:
        traceback.print_exc(file=sys.stdout)
        failed = True
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def check(args):
    args.netlist, args.chains, args.out = (Path(os.path.abspath(path)) for path in (args.netlist, args.chains, args.out))
    for path in (args.netlist, args.chains):
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    if not MACRO_MODELS:
        raise CheckError("no macro models in tb/models")
    args.out.mkdir(parents=True, exist_ok=True)

    # Netlist and chains
    models = kit_copies(args.out)
    outputs = cell_outputs(models + MACRO_MODELS)
    netlist = Netlist(args.netlist.read_text(), args.netlist)
    for port in ["scan_in", "scan_out"] + CLOCKS + list(HELD_INPUTS):
        if port not in netlist.directions:
            raise CheckError(f"{args.netlist} has no port {port}")
    chain_count = len(netlist.port_bits("scan_in"))
    chains = read_chains(args.chains)
    wiring = Connectivity(netlist, outputs)
    flops = sum(1 for instance in netlist.instances.values() if FLOP_CELL.match(instance.cell))
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {flops} flops, {chain_count} chains")
    print(f"chain file {args.chains}: {sum(len(members) for members in chains.values())} flops")
    problems, per_chain = check_structure(netlist, wiring, chains, chain_count)

    # Simulation
    lengths = [len(chains.get(chain, [])) for chain in range(chain_count)]
    cycles = max(lengths) + args.extra_cycles
    testbench = args.out / "scan_shift_tb.sv"
    write_testbench(testbench, netlist, lengths, cycles, args.seed)
    empty = args.out / "empty_cells.v"
    empty_modules(empty, netlist, outputs)
    binary = args.out / "scan_shift.vvp"
    build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(testbench),
             *map(str, models), *map(str, MACRO_MODELS), str(empty), str(args.netlist)]
    build_seconds = run(build, args.out / "build.log", args.timeout, args.out)
    run_seconds = run(["vvp", "-n", str(binary)], args.out / "run.log", args.timeout, args.out)
    print(f"icarus: build {build_seconds:.0f} s, run {run_seconds:.0f} s for {cycles} cycles")

    results = {}
    done = False
    for line in (args.out / "run.log").read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["result", "chain"]:
            results[int(fields[2])] = dict(zip(fields[3::2], map(int, fields[4::2])))
        elif fields[:2] == ["result", "done"]:
            done = True
    if not done:
        problems.append(f"the simulation stopped early, see {args.out / 'run.log'}")

    # Verdict per chain
    failed = bool(problems)
    for problem in problems:
        print(f"error: {problem}")
    for chain in range(chain_count):
        length = lengths[chain]
        clock = "noc_clk" if chain == NOC_CHAIN else "clk"
        result = results.get(chain)
        if length == 0:
            shift = "not shifted"
        elif result is None:
            shift = "no result"
        elif result["errors"] or result["compared"] != cycles - length:
            shift = f"shift FAIL ({result['errors']} of {result['compared']} bits wrong, first in cycle {result['first']})"
        else:
            shift = f"shift ok ({result['compared']} bits)"
        errors = per_chain[chain]
        structure = "structure ok" if not errors else \
            f"structure FAIL ({len(errors)} fault{'s' if len(errors) > 1 else ''})"
        verdict = shift.startswith("shift ok") and not errors
        failed |= not verdict
        print(f"chain {chain:2d}  {clock:7s}  {length:4d} flops  {structure:24s}  {shift}")
        for error in errors[:3]:
            print(f"    {error}")
        if len(errors) > 3:
            print(f"    and {len(errors) - 3} more")
    return failed


if __name__ == "__main__":
    sys.exit(main())
