#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

PASS = 0
FAIL = 1
ERROR = 2

KNOWN_COMPILE_LINE = re.compile(r"asap7sc7p5t_SEQ_RVT_TT_\d+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def base_cell(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else None


def cell_role(cell):
    base = base_cell(cell)
    if base is None:
        return None
    if re.match(r"SDF[HL]", base):
        return "scan_flop"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"ICG", base):
        return "clock_gate"
    if re.match(r"D[HL]L", base):
        return "latch"
    return "logic"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.driver = {}
        self.loads = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xz" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{token[1]}' (token {self.position})")
        self.position += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range_pair(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{" and kind == "sym":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{index}]" for index in range(first, second + step, step)]
                self.take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        raise CheckError(f"{self.path}: cannot read the expression at '{value}' (token {self.position})")

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value != "module":
                raise CheckError(f"{self.path}: expected a module, found '{value}'")
            module = Module(self.take()[1])
            self.skip_to(";")
            self.module_body(module)
            modules[module.name] = module
        return modules

    def module_body(self, module):
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = None
                if self.peek()[1] == "[":
                    span = self.range_pair()
                while True:
                    name = self.take()[1]
                    if span is not None:
                        module.ranges[name] = span
                    if value != "wire":
                        module.ports[name] = value
                    if self.take()[1] == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} bits in {module.name}")
                module.assigns += list(zip(left, right))
                continue
            if kind == "id":
                self.instance(module)
                continue
            raise CheckError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
                for pin in re.findall(r"[A-Za-z_]\w*", declaration.group(3)):
                    pins[pin] = declaration.group(1)
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|reg|wire)?\s*(\[[^\]]*\])?\s*(\w+)", header or ""):
                pins[declaration.group(3)] = declaration.group(1)
            directions[name] = pins
    return directions


def pin_direction(cell, pin, directions, blocks):
    if cell in blocks:
        return blocks[cell].ports.get(pin.split("[")[0])
    base = base_cell(cell)
    key = f"{base}_ASAP7_75t_R" if base else cell
    return directions.get(key, {}).get(pin)


def connect(module, directions, blocks):
    for name, direction in module.ports.items():
        for bit in module.bits(name):
            if direction == "input":
                module.driver[bit] = ("port", bit)
    for left, right in module.assigns:
        module.driver[left] = ("assign", right)
    unknown = set()
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            direction = pin_direction(cell, pin, directions, blocks)
            if direction is None:
                unknown.add(cell)
                continue
            if cell in blocks:
                width = len(blocks[cell].bits(pin))
                if len(bits) != width:
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} declares {width}")
                labels = blocks[cell].bits(pin)
            else:
                labels = [pin] * len(bits)
            for label, bit in zip(labels, bits):
                if direction == "output":
                    if bit in module.driver:
                        raise CheckError(f"{module.name}: net {bit} has two drivers")
                    module.driver[bit] = ("cell", cell, name, label)
                else:
                    module.loads.setdefault(bit, []).append((cell, name, label))
    return unknown


class Tracer:
    def __init__(self, modules, directions, blocks):
        self.modules = modules
        self.directions = directions
        self.blocks = blocks
        self.pins = {}
        self.block_chains = {}
        for module in modules.values():
            self.pins[module.name] = {name: (cell, pins) for cell, name, pins in module.instances}

    def chain(self, module, index):
        stages = []
        inversions = 0
        net = f"scan_out[{index}]"
        seen = set()
        pins = self.pins[module.name]
        while True:
            if net in seen:
                raise CheckError(f"runs in a loop at net {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise CheckError(f"is tied to {net} after {len(stages)} stages from scan_out")
            driver = module.driver.get(net)
            if driver is None:
                raise CheckError(f"meets undriven net {net} after {len(stages)} stages from scan_out")
            if driver[0] == "port":
                if net != f"scan_in[{index}]":
                    raise CheckError(f"starts at input {net}, not at scan_in[{index}]")
                stages.reverse()
                return stages, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin = driver
            connections = pins[name][1]
            role = cell_role(cell)
            if cell in self.blocks:
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise CheckError(f"reaches {name}.{pin} of block {cell}")
                inner = int(match.group(1))
                inner_stages, inner_inversions = self.block_chain(cell, inner)
                stages.append(("block", name, cell, inner, len(inner_stages)))
                inversions += inner_inversions
                net = self.block_pin_bit(cell, connections, "scan_in", inner)
            elif role == "scan_flop" and pin == "QN":
                stages.append(("flop", name))
                inversions += 1
                net = self.single(connections, "SI", name)
            elif role == "buffer" and pin == "Y":
                net = self.single(connections, "A", name)
            elif role == "inverter" and pin == "Y":
                inversions += 1
                net = self.single(connections, "A", name)
            elif role == "latch" and pin == "Q":
                net = self.single(connections, "D", name)
            else:
                raise CheckError(f"is driven by {cell} {name} pin {pin} after {len(stages)} stages from scan_out")

    def single(self, connections, pin, name):
        bits = connections.get(pin, [])
        if len(bits) != 1:
            return f"unconnected {name}.{pin}"
        return bits[0]

    def block_pin_bit(self, cell, connections, port, bit):
        bits = connections.get(port, [])
        declared = self.blocks[cell].bits(port)
        if len(bits) != len(declared) or f"{port}[{bit}]" not in declared:
            raise CheckError(f"{cell} instance has {len(bits)} bits on {port}, {len(declared)} declared")
        return bits[declared.index(f"{port}[{bit}]")]

    def block_chain(self, cell, index):
        key = (cell, index)
        if key not in self.block_chains:
            try:
                self.block_chains[key] = Tracer(self.modules, self.directions, self.blocks).chain(self.blocks[cell], index)
            except CheckError as problem:
                raise CheckError(f"inside {cell} chain {index}, {problem}")
        return self.block_chains[key]

    def clock(self, module, net, path=()):
        pins = self.pins[module.name]
        seen = set()
        while True:
            if net in seen:
                return "loop"
            seen.add(net)
            driver = module.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                if not path:
                    return net
                parent, instance = path[-1]
                cell, connections = self.pins[parent.name][instance]
                name = net.split("[")[0]
                bits = connections.get(name, [])
                if len(bits) != len(module.bits(name)):
                    return "unconnected"
                position = module.bits(name).index(net)
                return self.clock(parent, bits[position], path[:-1])
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin = driver
            role = cell_role(cell)
            connections = pins[name][1]
            if role in ("buffer", "inverter"):
                net = self.single(connections, "A", name)
            elif role == "clock_gate":
                net = self.single(connections, "CLK", name)
            else:
                return f"{cell} {name}"


def read_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            entries.append(name)
    if not chains:
        raise CheckError(f"{path}: no chain listed")
    return chains


def final_names(chains, module):
    # The final stage renames a register that carries a port's name to NAME_reg,
    # after the chains were reported, so follow the rename where the netlist has it
    port_bits = {bit for name in module.ports for bit in module.bits(name)}
    instances = {name for cell, name, pins in module.instances}
    renamed = {}
    for chain, names in chains.items():
        renamed[chain] = [f"{name}_reg" if name in port_bits and name not in instances and f"{name}_reg" in instances
                          else name for name in names]
    return renamed


def make_pattern(chains, cycles):
    columns = {}
    for chain in chains:
        generator = random.Random(1000 + chain)

        # Start with alternating bits, then walk a one and a zero through bytes
        bits = [index % 2 for index in range(32)]
        for position in range(8):
            bits += [1 if step == position else 0 for step in range(8)]
        for position in range(8):
            bits += [0 if step == position else 1 for step in range(8)]

        # Fill the rest with random bits, which differ from chain to chain
        while len(bits) < cycles:
            bits.append(generator.getrandbits(1))
        columns[chain] = bits[:cycles]
    return columns


def rewrite_netlist(source, target, flop_cells):
    with open(source) as handle:
        text = handle.read()

    def rename(match):
        base = match.group(2)
        if f"{base}_ASAP7_75t_R" in flop_cells:
            return f"{match.group(1)}{base}_shift_flop{match.group(3)}"
        return f"{match.group(1)}{base}_ASAP7_75t_R{match.group(3)}"

    text = re.sub(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)(\s)", rename, text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)


def write_flop_wrappers(path, flop_cells, directions, delay):
    lines = ["// Scan flip-flops with a clock-to-output delay", "", "`timescale 1ns/1ps", ""]
    for cell in sorted(flop_cells):
        base = base_cell(cell)
        pins = directions[cell]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        lines.append(f"module {base}_shift_flop ({', '.join(outputs + inputs)});")
        for pin in outputs:
            lines.append(f"  output {pin};")
        lines.append(f"  input {', '.join(inputs)};")
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {cell} flop ({', '.join(connections)});")
        for pin in outputs:
            lines.append(f"  assign #{delay} {pin} = {pin}_cell;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_bench(path, top, module, clocks, chain_count, cycles, period):
    half = period / 2
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  reg shift_clock = 1'b0;")
    lines.append(f"  reg [{chain_count - 1}:0] pattern [0:CYCLES-1];")
    connections = []
    for name, direction in module.ports.items():
        span = module.ranges.get(name)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "output":
            lines.append(f"  wire {declared}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = shift_clock;")
        elif name in ("scan_en", "test_mode"):
            lines.append(f"  wire {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  reg {declared}{name};")
        else:
            lines.append(f"  wire {declared}{name} = '0;")
        connections.append(f"    .{name}({name})")
    lines.append("  integer cycle;")
    lines.append("  integer samples;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Run the shift clock")
    lines.append(f"  always #{half} shift_clock = ~shift_clock;")
    lines.append("")
    lines.append("  // Sample before each shift, then apply the next pattern bits")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append('    samples = $fopen("scan_out.txt", "w");')
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append("      @(negedge shift_clock);")
    lines.append('      $fdisplay(samples, "%b", scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      if (cycle % 500 == 0) begin")
    lines.append('        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);')
    lines.append("      end")
    lines.append("    end")
    lines.append("    @(negedge shift_clock);")
    lines.append('    $fdisplay(samples, "%b", scan_out);')
    lines.append("    $fclose(samples);")
    lines.append('    $display("scan_shift: shifted %0d cycles", CYCLES);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def best_delay(inputs, outputs, limit):
    best = (0, None, None)
    for delay in range(0, limit + 1):
        for inverted in (0, 1):
            count = 0
            total = 0
            for cycle in range(len(outputs) - delay):
                if cycle >= len(inputs):
                    break
                total += 1
                count += outputs[cycle + delay] == str(inputs[cycle] ^ inverted)
            if total >= 64 and count == total and count > best[0]:
                best = (count, delay, inverted)
    return best[1], best[2]


def pump(stream, lines):
    for line in stream:
        line = line.rstrip()
        lines.append(line)
        if line.startswith("scan_shift:"):
            print(line, flush=True)
        elif line and "$finish called at" not in line:
            print(f"scan_shift: vvp: {line}", flush=True)


def parse_clock_map(items):
    expected = {}
    for item in items:
        chains, _, port = item.partition("=")
        if not port:
            raise CheckError(f"--clock wants CHAINS=PORT, got '{item}'")
        for part in chains.split(","):
            first, _, last = part.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                expected[chain] = port
    return expected


def run(arguments):
    started = time.time()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the platform's cell models cannot be found")
    cell_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    cell_files = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + [os.path.join(cell_dir, "empty.v")]
    if len(cell_files) < 6 or not all(os.path.isfile(path) for path in cell_files):
        raise CheckError(f"cell models missing in {cell_dir}")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    model_files = [os.path.join(arguments.root, "models", name) for name in ("fakeram_256x128.sv", "vt_monitor.sv")]
    for path in [arguments.netlist] + model_files + [block.split(",")[0] for block in arguments.block]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    # Read the netlists
    directions = read_cell_directions(cell_files + model_files)
    say(f"reading {arguments.netlist}")
    modules = Parser(tokenize(open(arguments.netlist).read()), arguments.netlist).parse()
    if arguments.top not in modules:
        raise CheckError(f"{arguments.netlist} has no module {arguments.top}")
    blocks = {}
    block_reports = {}
    block_files = []
    for entry in arguments.block:
        path, _, report = entry.partition(",")
        say(f"reading block {path}")
        block_modules = Parser(tokenize(open(path).read()), path).parse()
        for name, module in block_modules.items():
            if name in modules:
                raise CheckError(f"module {name} is defined in {path} and in {arguments.netlist}")
            blocks[name] = module
            modules[name] = module
            if report:
                block_reports[name] = final_names(read_report(report), module)
        block_files.append(path)
    for module in modules.values():
        unknown = connect(module, directions, blocks)
        unknown -= set(directions) | set(blocks)
        if unknown:
            say(f"note: {module.name} holds cells without a model: {', '.join(sorted(unknown))}")
    top = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in top.ports:
            raise CheckError(f"{arguments.top} has no port {port}")
    chain_count = len(top.bits("scan_out"))

    # Trace every chain from its output back to its input
    failures = []
    tracer = Tracer(modules, directions, blocks)
    expected = {}
    chain_clocks = {}
    stage_flops = {}
    chain_stages = {}
    for chain in range(chain_count):
        try:
            stages, inversions = tracer.chain(top, chain)
        except CheckError as problem:
            failures.append(f"chain {chain}: broken, {problem}")
            say(f"chain {chain}: broken, {problem}")
            continue
        chain_stages[chain] = stages
        length = 0
        clocks = set()
        own = []
        for stage in stages:
            if stage[0] == "flop":
                length += 1
                own.append(stage[1])
                cell, connections = tracer.pins[top.name][stage[1]]
                clocks.add(tracer.clock(top, tracer.single(connections, "CLK", stage[1])))
            else:
                _, instance, cell, inner, inner_length = stage
                length += inner_length
                block = blocks[cell]
                inner_stages, _ = tracer.block_chain(cell, inner)
                for inner_stage in inner_stages:
                    if inner_stage[0] != "flop":
                        raise CheckError(f"block {cell} chain {inner} passes through another block")
                    _, connections = tracer.pins[cell][inner_stage[1]]
                    clocks.add(tracer.clock(block, tracer.single(connections, "CLK", inner_stage[1]), ((top, instance),)))
        if length == 0:
            failures.append(f"chain {chain}: holds no flip-flop")
        expected[chain] = (length, inversions % 2)
        chain_clocks[chain] = clocks
        stage_flops[chain] = own
        blocks_on_chain = [f"{stage[1]} chain {stage[3]}" for stage in stages if stage[0] == "block"]
        through = f", through {', '.join(blocks_on_chain)}" if blocks_on_chain else ""
        say(f"chain {chain}: {length} flip-flop{'' if length == 1 else 's'}, {inversions} inversions, clock {', '.join(sorted(clocks))}{through}")
        if len(clocks) != 1:
            failures.append(f"chain {chain}: clocked from {', '.join(sorted(clocks))}, not from one clock port")

    # Compare with the expected clocks and the flow's report
    for chain, port in parse_clock_map(arguments.clock).items():
        if chain >= chain_count:
            failures.append(f"chain {chain}: expected on {port}, but {arguments.top} has {chain_count} chains")
        elif chain in chain_clocks and chain_clocks[chain] != {port}:
            failures.append(f"chain {chain}: clocked from {', '.join(sorted(chain_clocks[chain]))}, expected {port}")
    if arguments.report:
        reported = read_report(arguments.report)
        report = final_names(reported, top)
        followed = sum(a != b for chain in report for a, b in zip(report[chain], reported[chain]))
        say(f"comparing the chains with {arguments.report}, {followed} names renamed to NAME_reg by the final stage")
        for chain in sorted(set(report) | set(stage_flops)):
            listed = report.get(chain, [])
            if chain >= chain_count:
                failures.append(f"chain {chain}: listed in the report, but {arguments.top} has {chain_count} chains")
            elif chain in stage_flops and stage_flops[chain] != listed:
                differ = next((p for p, (a, b) in enumerate(zip(stage_flops[chain], listed)) if a != b), min(len(listed), len(stage_flops[chain])))
                failures.append(f"chain {chain}: the netlist holds {len(stage_flops[chain])} flip-flops in {arguments.top}, "
                                f"the report {len(listed)}, first difference at position {differ}")
            elif chain not in stage_flops and chain not in expected:
                expected[chain] = (len(listed), None)

    # Every scan flip-flop must sit on a chain
    own_flops = {name for cell, name, pins in top.instances if cell_role(cell) == "scan_flop"}
    chained = {name for flops in stage_flops.values() for name in flops}
    if own_flops - chained:
        failures.append(f"{len(own_flops - chained)} scan flip-flops of {arguments.top} are on no traced chain, "
                        f"for example {sorted(own_flops - chained)[0]}")
    for cell, block in blocks.items():
        flops = {name for kind, name, pins in block.instances if cell_role(kind) == "scan_flop"}
        block_chained = set()
        for (name, inner), (stages, _) in tracer.block_chains.items():
            if name == cell:
                block_chained |= {stage[1] for stage in stages}
        if flops - block_chained:
            failures.append(f"{len(flops - block_chained)} scan flip-flops of block {cell} are on no traced chain")
        if cell in block_reports:
            for inner, listed in block_reports[cell].items():
                try:
                    traced = [stage[1] for stage in tracer.block_chain(cell, inner)[0]]
                except CheckError as problem:
                    failures.append(f"block {cell} chain {inner}: broken, {problem}")
                    continue
                if traced != listed:
                    failures.append(f"block {cell} chain {inner}: {len(traced)} flip-flops traced, {len(listed)} in its report")
    block_instances = [(name, cell) for cell, name, pins in top.instances if cell in blocks]
    used = {(stage[1], stage[3]) for stages in chain_stages.values() for stage in stages if stage[0] == "block"}
    for name, cell in block_instances:
        for inner in range(len(blocks[cell].bits("scan_out"))):
            if (name, inner) not in used:
                failures.append(f"chain {inner} of {name} is on no chain of {arguments.top}")

    # Build the simulation
    os.makedirs(arguments.out, exist_ok=True)
    flop_cells = {f"{base_cell(cell)}_ASAP7_75t_R" for module in modules.values()
                  for cell, name, pins in module.instances if cell_role(cell) == "scan_flop"}
    netlists = []
    for index, path in enumerate([arguments.netlist] + block_files):
        target = os.path.join(arguments.out, f"netlist_{index}.v")
        rewrite_netlist(path, target, flop_cells)
        netlists.append(target)
    write_flop_wrappers(os.path.join(arguments.out, "shift_flops.v"), flop_cells, directions, arguments.period / 10)
    clocks = sorted({clock for clocks in chain_clocks.values() for clock in clocks if clock in top.ports})
    if not clocks:
        raise CheckError("no chain is clocked from a port")
    longest = max(length for length, _ in expected.values()) if expected else 0
    cycles = longest + arguments.pattern_length
    columns = make_pattern(range(chain_count), cycles)
    with open(os.path.join(arguments.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(columns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    write_bench(os.path.join(arguments.out, "scan_shift_tb.v"), arguments.top, top, clocks, chain_count, cycles, arguments.period)
    say(f"shifting {cycles} cycles at {arguments.period} ns on {', '.join(clocks)}, longest chain {longest}")

    sources = [os.path.join(arguments.out, "scan_shift_tb.v"), os.path.join(arguments.out, "shift_flops.v")]
    sources += netlists + model_files + cell_files
    sources = [os.path.abspath(path) for path in sources]
    compile_log = os.path.join(arguments.out, "compile.log")
    say("compiling with iverilog")
    result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources,
                            cwd=arguments.out, capture_output=True, text=True)
    with open(compile_log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    unexpected = [line for line in (result.stdout + result.stderr).splitlines() if line and not KNOWN_COMPILE_LINE.search(line)]
    if result.returncode != 0 or unexpected:
        for line in unexpected[:10]:
            say(f"iverilog: {line}")
        raise CheckError(f"iverilog stopped or warned (exit {result.returncode}), see {compile_log}")

    say("simulating with vvp")
    samples_path = os.path.join(arguments.out, "scan_out.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    simulation_started = time.time()
    process = subprocess.Popen(["vvp", "-n", "scan_shift.vvp"], cwd=arguments.out,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    reader = threading.Thread(target=pump, args=(process.stdout, lines), daemon=True)
    reader.start()
    try:
        status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"simulation took more than {arguments.timeout:.0f} s")
    reader.join()
    finished = any("$finish called at" in line for line in lines)
    if status != 0 or not finished:
        raise CheckError(f"vvp ended with exit {status} before the bench finished")
    say(f"simulation took {time.time() - simulation_started:.0f} s")

    # Compare each output with its input, delayed by the chain's length
    with open(samples_path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles + 1 or any(len(row) != chain_count for row in rows):
        raise CheckError(f"{samples_path} holds {len(rows)} samples, expected {cycles + 1} of {chain_count} bits")
    for chain in range(chain_count):
        outputs = [row[chain_count - 1 - chain] for row in rows]
        inputs = columns[chain]
        if chain not in expected:
            delay, inverted = best_delay(inputs, outputs, cycles - 64)
            seen = f"follows scan_in after {delay} cycles" if delay is not None else "follows scan_in at no delay"
            say(f"chain {chain}: FAIL, no expected length, scan_out {seen}")
            continue
        length, parity = expected[chain]
        compared = 0
        wrong = []
        polarities = (parity,) if parity is not None else (0, 1)
        for polarity in polarities:
            wrong = []
            compared = 0
            for cycle in range(cycles - length + 1):
                compared += 1
                if outputs[cycle + length] != str(inputs[cycle] ^ polarity):
                    wrong.append(cycle)
            if not wrong:
                parity = polarity
                break
        if wrong:
            unknown = sum(1 for value in outputs[length:] if value not in "01")
            delay, inverted = best_delay(inputs, outputs, cycles - 64)
            if delay is None:
                seen = "follows scan_in at no delay"
            else:
                seen = f"follows scan_in after {delay} cycles{' inverted' if inverted else ''}"
            failures.append(f"chain {chain}: {len(wrong)} of {compared} bits wrong after {length} cycles, "
                            f"{unknown} unknown, scan_out {seen}")
            say(f"chain {chain}: FAIL, {len(wrong)} of {compared} bits wrong, first at cycle {wrong[0] + length}, scan_out {seen}")
        else:
            say(f"chain {chain}: length {length}, {'inverted' if parity else 'not inverted'}, {compared} bits shifted through")

    say(f"took {time.time() - started:.0f} s in all")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--block", action="append", default=[], help="netlist of a black box, optionally ',REPORT'")
    parser.add_argument("--report", help="scan chain report of the netlist")
    parser.add_argument("--clock", action="append", default=[], help="expected clock port, CHAINS=PORT")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--period", type=float, default=20.0, help="shift clock period in ns")
    parser.add_argument("--pattern-length", type=int, default=256, help="bits compared on every chain")
    parser.add_argument("--timeout", type=float, default=900.0, help="simulation time limit in s")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    arguments = parser.parse_args()
    if arguments.pattern_length < 64:
        parser.error("--pattern-length must be at least 64")
    try:
        failures = run(arguments)
    except CheckError as problem:
        say(f"error: {problem}")
        say("FAIL (the check could not run)")
        return ERROR
    except (OSError, ValueError, IndexError, KeyError) as problem:
        say(f"error: {type(problem).__name__}: {problem}")
        say("FAIL (the check could not run)")
        return ERROR
    for failure in failures:
        say(f"failed: {failure}")
    if failures:
        say(f"FAIL ({len(failures)} problems)")
        return FAIL
    say("PASS")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
