#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/asap7/verilog/stdcell"

# Own flop models come first. The kit's sequential file is left out, because its flops can race
# through a zero-delay clock tree (see tb/models/scan_cells.v).
CELL_SOURCES = [ROOT / "tb/models/scan_cells.v", ROOT / "tb/models/ICGx1_ASAP7_75t_R.v"] + [
    STDCELL / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "INVBUF", "OA", "SIMPLE")
] + [STDCELL / "empty.v"]
MACRO_SOURCES = sorted((ROOT / "tb/models").glob("fakeram*.sv"))

LEVELS = {
    "partition": {
        "module": "voxel_partition",
        "clocks": ["clk"],
        "held": {"rst_n": 1, "scan_en": 1, "test_mode": 1},
    },
    "top": {
        "module": "voxelizer",
        "clocks": ["clk", "reg_clk"],
        "held": {"rst_n": 1, "reg_rst_n": 1, "scan_en": 1, "test_mode": 1},
    },
}
PARTITION_MODULE = "voxel_partition"
PARTITION_CHAINS = 16
SHIFT_PERIOD_NS = 10.0
SIM_TIMEOUT_S = 3600

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops")
TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<const>\d+'[bBhH][0-9a-fA-FxXzZ_]+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[()\[\]{},;.:=])",
    re.S,
)


class CheckError(Exception):
    pass


# NETLIST READING
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}    # pin -> bits, most significant first
        self.spans = {}   # pin -> character span of its expression


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind = "name"
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    bits = []
    for digit in digits:
        if base == "b":
            bits.append(digit)
        elif digit in "xz":
            bits.extend(digit * 4)
        else:
            bits.extend(format(int(digit, 16), "04b"))
    bits = ["0"] * int(width) + bits
    return [f"1'b{bit}" for bit in bits[-int(width):]]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = tokenize(self.text, path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        kind, value, start, end = self.tokens[self.index]
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, start) + 1
            raise CheckError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, start, end

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value, start, _ = self.take()
        if kind == "const":
            return constant_bits(value)
        if kind != "name":
            line = self.text.count("\n", 0, start) + 1
            raise CheckError(f"{self.path}:{line}: unexpected {value!r} in a net expression")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.port_bits(value)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.take()[1])
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take()[1])
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bounds = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()[1]
                if bounds:
                    module.ranges[name] = bounds
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
            return
        if keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            return
        instance = Instance(self.take()[1], self.take()[1])
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.tokens[self.index][2]
            bits = [] if self.peek() == ")" else self.expression(module)
            end = self.tokens[self.index][2]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


# CELL MODELS
def model_texts():
    texts = {}
    for source in CELL_SOURCES:
        if not source.is_file():
            raise CheckError(f"missing cell models {source}")
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", source.read_text(), re.S):
            texts.setdefault(match.group(1), match.group(0))
    return texts


def output_pins(text):
    names = set()
    pattern = r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)"
    for match in re.finditer(pattern, text):
        names.update(name.strip() for name in match.group(1).split(","))
    return names


def macro_outputs():
    outputs = {}
    for source in MACRO_SOURCES:
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", source.read_text(), re.S):
            outputs[match.group(1)] = output_pins(match.group(0))
    return outputs


def cell_library(masters, texts, path):
    lines = ["// Generated by scripts/scan_flush.py from the kit's RVT models and tb/models.",
             "`timescale 1ns/1ps", ""]
    outputs = {}
    missing = []
    for master in sorted(masters):
        match = FLAVOUR.match(master)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in texts:
            missing.append(master)
            continue
        text = re.sub(rf"\bmodule\s+{source}\b", f"module {master}", texts[source], count=1)
        lines += [text, ""]
        outputs[master] = output_pins(text)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    Path(path).write_text("\n".join(lines))
    return outputs


# CHAIN TRACING
class Chain:
    def __init__(self):
        self.flops = []
        self.inverters = 0
        self.start = None
        self.error = None


def single_bit(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise CheckError(f"{instance.name} pin {pin} has {len(bits)} bits")
    return bits[0]


def driver_map(module, outputs):
    drivers = {}
    conflicts = []

    def add(bit, driver):
        if bit in drivers:
            conflicts.append(bit)
        drivers[bit] = driver

    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.port_bits(port):
                add(bit, ("port", bit))
    for instance in module.instances:
        pins = outputs.get(instance.master)
        if pins is None:
            raise CheckError(f"no pin directions for {instance.master}")
        for pin, bits in instance.pins.items():
            if pin in pins:
                for offset, bit in enumerate(reversed(bits)):
                    if not bit.startswith("1'b"):
                        add(bit, ("pin", instance, pin, offset))
    for left, right in module.assigns:
        add(left, ("assign", right))
    return drivers, conflicts


def trace(module, drivers, bit, sub_chains):
    chain = Chain()
    seen = set()
    while True:
        if bit in seen:
            chain.error = f"loop at {bit}"
            return chain
        seen.add(bit)
        if bit.startswith("1'b"):
            chain.error = f"tied to {bit}"
            return chain
        driver = drivers.get(bit)
        if driver is None:
            chain.error = f"{bit} has no driver"
            return chain
        if driver[0] == "port":
            chain.start = bit
            return chain
        if driver[0] == "assign":
            bit = driver[1]
            continue
        _, instance, pin, offset = driver
        base = FLAVOUR.match(instance.master)
        base = base.group(1) if base else instance.master
        if re.match(r"SDFH", base) and pin == "QN":
            chain.flops.append(instance.name)
            bit = single_bit(instance, "SI")
        elif re.match(r"(BUF|HB)", base) and pin == "Y":
            bit = single_bit(instance, "A")
        elif re.match(r"(INV|CKINV)", base) and pin == "Y":
            chain.inverters += 1
            bit = single_bit(instance, "A")
        elif instance.master in sub_chains and pin == "scan_out":
            inner = sub_chains[instance.master][offset]
            if inner.error:
                chain.error = f"through {instance.name}: {inner.error}"
                return chain
            chain.flops += [f"{instance.name}/{flop}" for flop in inner.flops]
            chain.inverters += inner.inverters
            inner_index = int(re.search(r"\[(\d+)\]$", inner.start).group(1))
            pins = instance.pins["scan_in"]
            bit = pins[len(pins) - 1 - inner_index]
        else:
            chain.error = f"passes through {instance.master} {instance.name} pin {pin}"
            return chain


def trace_module(module, outputs, sub_chains):
    drivers, conflicts = driver_map(module, outputs)
    if conflicts:
        raise CheckError(f"{module.name}: nets with more than one driver: {', '.join(conflicts[:5])}")
    chains = [trace(module, drivers, bit, sub_chains) for bit in reversed(module.port_bits("scan_out"))]
    problems = []
    owner = {}
    shared = []
    for index, chain in enumerate(chains):
        if chain.error is None and chain.start != f"scan_in[{index}]":
            chain.error = f"starts at {chain.start}"
        for flop in chain.flops:
            if flop in owner:
                shared.append(f"{flop} on chains {owner[flop]} and {index}")
            owner[flop] = index
    if shared:
        problems.append(f"{len(shared)} flops on two chains, for example {shared[0]}")
    scan_flops = [instance.name for instance in module.instances if re.match(r"SDFH", instance.master)]
    stray = [name for name in scan_flops if name not in owner]
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, for example {stray[0]}")
    return chains, problems


def stitch_lengths(path):
    if not Path(path).is_file():
        raise CheckError(f"missing flow log {path}")
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = STITCH_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise CheckError(f"no chain lines in {path}")
    return lengths


# NETLIST FROM DATABASE
def write_netlist(odb, netlist):
    if not Path(odb).is_file():
        raise CheckError(f"missing database {odb}")
    script = Path(netlist).with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    log = Path(netlist).with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or "[ERROR" in log.read_text() or not Path(netlist).is_file():
        raise CheckError(f"openroad could not write {netlist}, see {log}")


# SHIFT PATTERN
def chain_pattern(index, segment):
    generator = random.Random(index)
    bits = [1] + [0] * (segment - 1)
    bits += [(step + 1) % 2 for step in range(segment)]
    bits += [generator.getrandbits(1) for _ in range(segment)]
    return bits


def testbench(module, level, chains, cycles, stimulus, path):
    connections = []
    for port in module.ports:
        if port in level["clocks"]:
            value = "shift_clock"
        elif port in level["held"]:
            value = f"1'b{level['held'][port]}"
        elif port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif module.directions.get(port) == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    connections = ",\n".join(connections)
    for port in level["clocks"] + list(level["held"]):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no port {port}")
    text = f"""// Generated by scripts/scan_flush.py.
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS    = {chains};
  localparam int  CYCLES    = {cycles};
  localparam real PERIOD_NS = {SHIFT_PERIOD_NS};

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  {module.name} dut (
{connections}
  );

  // SHIFT
  // The outputs are read a quarter period after each edge, and the next bit is applied then.
  initial begin
    $readmemb("{Path(stimulus).resolve()}", stimulus);
    chain_in = stimulus[0];
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      @(posedge shift_clock);
      #(PERIOD_NS / 4.0);
      $display("SHIFT %0d %b", edge_count, chain_out);
      if (edge_count < CYCLES)
        chain_in = stimulus[edge_count];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def simulate(out, sources, chains, cycles):
    binary = out / "scan_flush.vvp"
    compile_log = out / "compile.log"
    with open(compile_log, "w") as handle:
        status = subprocess.run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(binary)] +
                                [str(source) for source in sources],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"iverilog failed, see {compile_log}")
    sim_log = out / "sim.log"
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(["vvp", "-n", str(binary)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation time-out after {SIM_TIMEOUT_S} s")
    observed = {}
    done = False
    for line in sim_log.read_text().splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xz]+)$", line)
        if match:
            observed[int(match.group(1))] = match.group(2)[::-1]
        elif line == "SHIFT DONE":
            done = True
    if status != 0 or not done or len(observed) != cycles:
        raise CheckError(f"simulation ended early ({len(observed)} of {cycles} shifts), see {sim_log}")
    if any(len(bits) != chains for bits in observed.values()):
        raise CheckError(f"scan_out width differs from {chains} in {sim_log}")
    return observed


# CHECK
def check(arguments):
    level = LEVELS[arguments.level]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    netlists = []
    if arguments.odb:
        netlists.append(out / f"{level['module']}.v")
        write_netlist(arguments.odb, netlists[-1])
    else:
        netlists.append(Path(arguments.netlist))
    if arguments.level == "top":
        if arguments.partition_odb:
            netlists.append(out / f"{PARTITION_MODULE}.v")
            write_netlist(arguments.partition_odb, netlists[-1])
        elif arguments.partition_netlist:
            netlists.append(Path(arguments.partition_netlist))
        else:
            raise CheckError("the top needs the partition's database or netlist")
    for netlist in netlists:
        if not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        print(f"netlist {netlist}")

    modules = {}
    for netlist in netlists:
        modules.update(NetlistParser(netlist).modules())
    if level["module"] not in modules:
        raise CheckError(f"no module {level['module']} in the netlists")

    texts = model_texts()
    macros = macro_outputs()
    masters = {instance.master for module in modules.values() for instance in module.instances}
    cells = {master for master in masters if master not in modules and master not in macros}
    outputs = cell_library(cells, texts, out / "cells.v")
    outputs.update(macros)
    for name, module in modules.items():
        outputs[name] = {port for port in module.ports if module.directions.get(port) == "output"}

    # Expected lengths
    own = stitch_lengths(arguments.log)
    expected = {}
    sub_chains = {}
    problems = []
    if arguments.level == "top":
        if PARTITION_MODULE not in modules:
            raise CheckError(f"no module {PARTITION_MODULE} in the partition netlist")
        inner = stitch_lengths(arguments.partition_log)
        sub_chains[PARTITION_MODULE], inner_problems = trace_module(modules[PARTITION_MODULE], outputs, {})
        problems += [f"{PARTITION_MODULE}: {problem}" for problem in inner_problems]
        for index in range(4 * PARTITION_CHAINS):
            if index % PARTITION_CHAINS in inner:
                expected[index] = inner[index % PARTITION_CHAINS]
    expected.update(own)

    top = modules[level["module"]]
    chains, own_problems = trace_module(top, outputs, sub_chains)
    problems += own_problems
    count = len(chains)
    if len(top.port_bits("scan_in")) != count:
        raise CheckError("scan_in and scan_out differ in width")
    if sorted(expected) != list(range(count)):
        raise CheckError(f"the logs give lengths for chains {sorted(expected)}, the netlist has {count}")

    # Stimulus and expected outputs
    longest = max(expected.values())
    segment = longest + 8
    cycles = 3 * segment + longest + 2
    parity = [(expected[index] + chains[index].inverters) % 2 for index in range(count)]
    patterns = [chain_pattern(index, segment) for index in range(count)]
    rows = []
    for step in range(cycles):
        rows.append("".join(str(patterns[index][step]) if step < len(patterns[index]) else "0"
                            for index in reversed(range(count))))
    stimulus = out / "stimulus.mem"
    stimulus.write_text("\n".join(rows) + "\n")
    bench = out / "scan_flush_tb.sv"
    testbench(top, level, count, cycles, stimulus, bench)

    sources = [bench, out / "cells.v"] + MACRO_SOURCES + netlists
    observed = simulate(out, sources, count, cycles)

    # Verdict by chain
    failed = 0
    print(f"{'chain':>5} {'log':>5} {'traced':>6} {'inv':>3} {'arrival':>7} {'errors':>6}  result")
    for index in range(count):
        chain = chains[index]
        length = expected[index]
        errors = 0
        first_error = None
        arrival = None
        for step in range(1, cycles + 1):
            seen = observed[step][index]
            if arrival is None and seen in "01":
                arrival = step
            if step < length:
                continue
            offset = step - length
            bit = patterns[index][offset] if offset < len(patterns[index]) else 0
            if seen != str(bit ^ parity[index]):
                errors += 1
                if first_error is None:
                    first_error = step
        notes = []
        if chain.error:
            notes.append(f"trace: {chain.error}")
        elif len(chain.flops) != length:
            notes.append(f"trace: {len(chain.flops)} flops, log {length}")
        if errors or arrival != length:
            notes.append(f"sim FAIL: first wrong bit at shift {first_error}, first known bit at shift {arrival}")
        result = "ok" if not notes else "FAIL " + "; ".join(notes)
        failed += bool(notes)
        traced = str(len(chain.flops)) if chain.start else "-"
        print(f"{index:>5} {length:>5} {traced:>6} {chain.inverters:>3} {str(arrival):>7} {errors:>6}  {result}")
    for problem in problems:
        print(f"FAIL {problem}")

    flops = sum(expected.values())
    if failed or problems:
        print(f"SCAN FLUSH FAIL {arguments.level}: {failed} of {count} chains, {len(problems)} other faults")
        return 1
    print(f"SCAN FLUSH PASS {arguments.level}: {count} chains, {flops} flops, {cycles} shifts at {SHIFT_PERIOD_NS} ns")
    return 0


# FAULT PLANTING
def plant(arguments):
    if arguments.odb:
        arguments.netlist = str(Path(arguments.out).with_suffix(".clean.v"))
        write_netlist(arguments.odb, arguments.netlist)
    modules = NetlistParser(arguments.netlist).modules()
    module = modules[arguments.module]
    texts = model_texts()
    macros = macro_outputs()
    cells = {instance.master for instance in module.instances if instance.master not in macros}
    outputs = cell_library(cells, texts, Path(arguments.out).with_suffix(".cells.v"))
    outputs.update(macros)
    chains, _ = trace_module(module, outputs, {})
    instances = {instance.name: instance for instance in module.instances}

    edits = []
    # Skip: a flop takes the QN of the flop two places up its own chain, so the chain is one short
    skip = chains[arguments.skip_chain].flops
    target, source = instances[skip[arguments.position]], instances[skip[arguments.position + 2]]
    edits.append((target, single_bit(source, "QN")))
    print(f"plant: chain {arguments.skip_chain} flop {target.name} SI from {source.name} QN, one flop skipped")
    # Cross: a flop takes the QN of a flop nearer the end of the next chain, so the chain is longer
    cross = chains[arguments.cross_chain].flops
    neighbour = chains[arguments.cross_chain + 1].flops
    target, source = instances[cross[arguments.position]], instances[neighbour[arguments.position - 40]]
    edits.append((target, single_bit(source, "QN")))
    print(f"plant: chain {arguments.cross_chain} flop {target.name} SI from chain "
          f"{arguments.cross_chain + 1} flop {source.name} QN")

    text = Path(arguments.netlist).read_text()
    for target, net in sorted(edits, key=lambda edit: -edit[0].spans["SI"][0]):
        start, end = target.spans["SI"]
        text = text[:start] + net + " " + text[end:]
    Path(arguments.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--level", choices=sorted(LEVELS), required=True)
    source = checker.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    checker.add_argument("--partition-odb")
    checker.add_argument("--partition-netlist")
    checker.add_argument("--log", required=True)
    checker.add_argument("--partition-log")
    checker.add_argument("--out", required=True)
    planter = commands.add_parser("plant")
    planted = planter.add_mutually_exclusive_group(required=True)
    planted.add_argument("--odb")
    planted.add_argument("--netlist")
    planter.add_argument("--module", default=PARTITION_MODULE)
    planter.add_argument("--skip-chain", type=int, default=2)
    planter.add_argument("--cross-chain", type=int, default=5)
    planter.add_argument("--position", type=int, default=100)
    planter.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "check":
            if arguments.level == "top" and not arguments.partition_log:
                raise CheckError("the top needs the partition's flow log")
            return check(arguments)
        return plant(arguments)
    except CheckError as error:
        print(f"SCAN FLUSH FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
