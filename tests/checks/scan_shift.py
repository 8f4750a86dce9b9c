#!/usr/bin/env python3
# usage: tests/checks/scan_shift.py [--work DIR] [--timeout SECONDS] DESIGN.odb|DESIGN.v [BLOCK.odb|BLOCK.v ...]
import argparse
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
LIBERTY_VTS = ("RVT", "LVT", "SLVT")
MEMORY_MODELS = {"fakeram_256x64": os.path.join(ROOT, "tb/models/fakeram_256x64.v")}
TESTBENCH = os.path.join(HERE, "scan_shift_tb.v")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
CLOCKS = ("clk", "axi_aclk")
RESETS = ("rst_n", "axi_aresetn")
PERIOD_NS = 10.0
COMPARED_BITS = 256

# Runs of 1 to 16 equal bits, instead of random bits, make the flops toggle
# about four times less often, and the simulation runs that much faster. Runs of
# one bit still show a chain that is one flop short or long.
LONGEST_RUN = 16

FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
# The top gates each scan output with scan_en, which the shift holds at 1.
SCAN_OUT_GATE = re.compile(r"^AND2x\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")

# The flop output changes 10 ps after the clock, so that flops behind clock
# buffers and gates, which switch in zero time, still take the old value.
FLOP_MODEL = """module {name} (CLK, D, SE, SI, QN);
  input CLK;
  input D;
  input SE;
  input SI;
  output QN;
  reg state;
  always @(posedge CLK) state <= #0.01 SE ? SI : D;
  assign QN = ~state;
endmodule
"""

GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


class Failure(Exception):
    pass


failed = []


def report(name, passed, figure, note=""):
    if passed:
        print(f"PASS {name} {figure}" + (f" ({note})" if note else ""), flush=True)
    else:
        failed.append(name)
        print(f"FAIL {name} {figure} {note}".rstrip(), flush=True)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s (see {log})")
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.strip()]
        last = f": {lines[-1]}" if lines else ""
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode} (see {log}){last}")


# netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped if IDENTIFIER.match(escaped) else "\\" + escaped)
        elif word is not None:
            yield ("word", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, path):
        with open(path, errors="replace") as handle:
            self.items = list(tokens(handle.read()))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise Failure(f"{self.path} ends inside a statement")
        if expected is not None and item[1] != expected:
            raise Failure(f"{self.path}: expected '{expected}', found '{item[1]}' (token {self.position})")
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise Failure(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take(), self.path)
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = self.range()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if span:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            elif word in ("parameter", "localparam", "defparam", "specify"):
                self.skip_statement()
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek()[1] == "#":
            depth = 0
            while True:
                mark = self.take()
                depth += mark == "("
                depth -= mark == ")"
                if mark == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Failure(f"{self.path}: instance {name} of {master} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((name, master, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            match = re.match(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", value)
            if not match:
                return ["1'b" + ("1" if int(value) else "0")]
            width = int(match.group(1))
            digits = match.group(3).replace("_", "").lower()
            if match.group(2).lower() == "b" and not re.search(r"[xz?]", digits):
                bits = digits.rjust(width, "0")[-width:]
            elif match.group(2).lower() in "hd" and not re.search(r"[xz?]", digits):
                bits = format(int(digits, 16 if match.group(2).lower() == "h" else 10), f"0{width}b")[-width:]
            else:
                raise Failure(f"{self.path}: constant {value} is not supported")
            return [f"1'b{bit}" for bit in bits]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    msb, lsb = module.ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# chain tracing

def flops(count):
    return f"{count} flop" + ("" if count == 1 else "s")


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.flop_counts = {}
        self.chains = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for number, (name, master, pins) in enumerate(module.instances):
            if master in self.modules:
                sub = self.modules[master]
                for pin, bits in pins.items():
                    if sub.ports.get(pin) != "input":
                        continue
                    targets = port_bits(sub, pin)
                    if len(targets) != len(bits):
                        raise Failure(f"{module.name}: {name}.{pin} has {len(bits)} bits, {master} has {len(targets)}")
                    for bit, target in zip(bits, targets):
                        loads.setdefault(bit, []).append((number, pin, target))
            else:
                for pin in ("A", "B", "SI"):
                    if pin in pins and len(pins[pin]) == 1:
                        loads.setdefault(pins[pin][0], []).append((number, pin, pin))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left, left))
        self.loads[module.name] = loads
        return loads

    def flop_count(self, name):
        if name not in self.flop_counts:
            total = 0
            for _, master, _ in self.modules[name].instances:
                if master in self.modules:
                    total += self.flop_count(master)
                elif FLOP.match(master):
                    total += 1
            self.flop_counts[name] = total
        return self.flop_counts[name]

    # next chain element behind a net, through buffers, inverters and assigns
    def successors(self, module, net):
        loads = self.index(module)
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inversions = queue.pop()
            if current.split("[")[0] == SCAN_OUT and module.ports.get(SCAN_OUT) == "output":
                found.append(("port", current, inversions))
            for number, pin, target in loads.get(current, []):
                if number is None:
                    following = [(target, inversions)]
                else:
                    name, master, pins = module.instances[number]
                    if master in self.modules:
                        if pin == SCAN_IN:
                            found.append(("block", (number, target), inversions))
                        continue
                    if pin == "SI" and FLOP.match(master):
                        found.append(("flop", number, inversions))
                        continue
                    if "Y" not in pins or len(pins["Y"]) != 1:
                        continue
                    # timing repair may swap the scan gate's inputs, so the
                    # chain can enter it on either
                    if SCAN_OUT_GATE.match(master) and pin in ("A", "B"):
                        following = [(pins["Y"][0], inversions)]
                    elif pin != "A":
                        continue
                    elif BUFFER.match(master):
                        following = [(pins["Y"][0], inversions)]
                    elif INVERTER.match(master):
                        following = [(pins["Y"][0], inversions + 1)]
                    else:
                        continue
                for bit, parity in following:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append((bit, parity))
        return found

    def describe(self, module, item):
        kind, what, _ = item
        if kind == "port":
            return what
        if kind == "flop":
            return module.instances[what][0]
        return f"{module.instances[what[0]][0]}/{what[1]}"

    # A chain is followed from an input port bit to an output port bit. The
    # result is its flop count, its inversions, the output bit and the blocks
    # that it passes. The flops of the module itself are added to order.
    def trace(self, module, start, used, order=None):
        net = start
        length = 0
        inversions = 0
        blocks = []
        while True:
            found = self.successors(module, net)
            if not found:
                raise Failure(f"chain from {start} in {module.name} ends at net {net} after {flops(length)}")
            if len(found) > 1:
                names = ", ".join(self.describe(module, item) for item in found[:4])
                raise Failure(f"net {net} in {module.name} feeds {len(found)} chain inputs ({names}) after {flops(length)}")
            kind, what, parity = found[0]
            inversions += parity
            if kind == "port":
                return length, inversions, what, blocks
            if kind == "flop":
                if what in used:
                    raise Failure(f"chain from {start} in {module.name} meets {module.instances[what][0]} twice")
                used.add(what)
                if order is not None:
                    order.append(what)
                name, master, pins = module.instances[what]
                if len(pins.get("QN", [])) != 1:
                    raise Failure(f"flop {name} in {module.name} has no QN net")
                length += 1
                inversions += 1
                net = pins["QN"][0]
                continue
            number, target = what
            if (number, target) in used:
                raise Failure(f"chain from {start} in {module.name} enters {module.instances[number][0]}/{target} twice")
            used.add((number, target))
            name, master, pins = module.instances[number]
            sub = self.modules[master]
            if (master, target) not in self.chains:
                self.chains[(master, target)] = self.trace(sub, target, set())
            sub_length, sub_inversions, sub_end, _ = self.chains[(master, target)]
            blocks.append(f"{name}/{target}")
            outputs = port_bits(sub, sub_end.split("[")[0])
            bits = pins.get(sub_end.split("[")[0], [])
            if len(bits) != len(outputs):
                raise Failure(f"{name} in {module.name} leaves {sub_end} unconnected")
            length += sub_length
            inversions += sub_inversions
            net = bits[outputs.index(sub_end)]


# cell models

# Yosys gives each cell a net for every operator. They are folded into one
# assign for each output, which makes the simulation faster by about half.
def single_assigns(text):
    modules = []
    for body in re.findall(r"^module .*?^endmodule\n", text, flags=re.M | re.S):
        header = re.match(r"module \w+\(.*?\);\n", body, flags=re.S).group(0)
        outputs = re.findall(r"^\s*output (\w+);", body, flags=re.M)
        inputs = re.findall(r"^\s*input (\w+);", body, flags=re.M)
        assigns = dict(re.findall(r"^\s*assign (\w+) = (.*?);$", body, flags=re.M))
        if re.search(r"^\s*(reg|always)\b", body, flags=re.M):
            raise Failure(f"the Liberty model {header.split('(')[0][7:]} is not combinational")

        def expand(name, depth=0):
            if depth > 64:
                raise Failure(f"the Liberty model {header} does not resolve")
            return re.sub(r"\b_\d+_\b", lambda match: "(" + expand(match.group(0), depth + 1) + ")",
                          assigns[name])

        lines = [header]
        lines += [f"  input {name};\n" for name in inputs]
        lines += [f"  output {name};\n" for name in outputs]
        lines += [f"  assign {name} = {expand(name)};\n" for name in outputs if name in assigns]
        modules.append("".join(lines) + "endmodule\n")
    return "`timescale 1ns/1ps\n" + "".join(modules)


def cell_models(work, masters, timeout):
    if not os.path.isdir(LIBERTY):
        raise Failure(f"no Liberty folder at {LIBERTY}")
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            match = [name for name in sorted(os.listdir(LIBERTY))
                     if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm_")]
            if len(match) != 1:
                raise Failure(f"expected one TT Liberty file of {group} {vt} in {LIBERTY}, found {len(match)}")
            files.append(os.path.join(LIBERTY, match[0]))
    cells = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty {path}; " for path in files) + f"write_verilog -noattr {cells}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), timeout)
    with open(cells) as handle:
        text = handle.read()
    with open(cells, "w") as handle:
        handle.write(single_assigns(text))
    modelled = set(re.findall(r"^module\s+(\w+)", text, flags=re.M))

    extra = []
    missing = []
    for master, connected in sorted(masters.items()):
        if master in modelled:
            continue
        if FLOP.match(master):
            extra.append(FLOP_MODEL.format(name=master))
        elif GATE.match(master):
            extra.append(GATE_MODEL.format(name=master))
        elif PHYSICAL.match(master) and not connected:
            extra.append(f"module {master} ();\nendmodule\n")
        elif master not in MEMORY_MODELS:
            missing.append(master)
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing[:6])}")
    sequential = os.path.join(work, "sequential.v")
    with open(sequential, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(extra))
    memories = []
    for master, path in MEMORY_MODELS.items():
        if master in masters:
            if not os.path.isfile(path):
                raise Failure(f"the model {path} is missing")
            memories.append(path)
    return [cells, sequential] + memories


# testbench

# The resets are held inactive, so that only scan_en opens the clock gates.
def dut_instance(top):
    lines = []
    for name, direction in top.ports.items():
        width = len(port_bits(top, name))
        if name in CLOCKS:
            value = "scan_clock"
        elif name in RESETS:
            value = "1'b1"
        elif name == SCAN_ENABLE:
            value = "1'b1"
        elif name in (SCAN_IN, SCAN_OUT):
            value = name
        elif direction == "input":
            value = f"{{{width}{{1'b0}}}}"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    return f"  {top.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def netlist_from_database(path, number, work, timeout):
    stem = f"input{number}_" + os.path.splitext(os.path.basename(path))[0]
    netlist = os.path.join(work, f"{stem}.v")
    script = os.path.join(work, f"{stem}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(path)}}}\n")
        handle.write(f"write_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-exit", script], os.path.join(work, f"{stem}_write.log"), timeout)
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise Failure(f"openroad wrote no netlist from {path}")
    return netlist


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("inputs", nargs="*")
    options, unknown = parser.parse_known_args()
    if unknown or not options.inputs:
        raise Failure("usage: scan_shift.py [--work DIR] [--timeout SECONDS] DESIGN.odb|.v [BLOCK.odb|.v ...]")
    started = time.time()

    stems = [re.sub(r"\W", "_", os.path.splitext(os.path.basename(path))[0]) for path in options.inputs]
    work = os.path.abspath(options.work or os.path.join(ROOT, "build/scan_sim", "_".join(stems)))
    os.makedirs(work, exist_ok=True)

    # netlists
    netlists = []
    for number, path in enumerate(options.inputs):
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
        if path.endswith(".odb"):
            netlists.append(netlist_from_database(path, number, work, options.timeout))
        elif path.endswith(".v"):
            netlists.append(os.path.abspath(path))
        else:
            raise Failure(f"{path} is neither a database (.odb) nor a netlist (.v)")

    modules = {}
    for path in netlists:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise Failure(f"module {name} is defined in {modules[name].path} and in {path}")
            modules[name] = module
    used = {master for module in modules.values() for _, master, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"expected one top module, found {len(tops)} ({', '.join(tops[:4])})")
    top = modules[tops[0]]
    black_boxes = sorted(master for master in used if master not in modules and master not in MEMORY_MODELS
                         and not re.search(r"_ASAP7_75t_(R|L|SL)$", master))
    if black_boxes:
        raise Failure(f"no netlist for {', '.join(black_boxes[:4])}, which {top.name} instantiates")
    for port in (SCAN_IN, SCAN_OUT, SCAN_ENABLE):
        if port not in top.ports:
            raise Failure(f"{top.name} has no port {port}")
    chains = len(port_bits(top, SCAN_IN))
    if len(port_bits(top, SCAN_OUT)) != chains:
        raise Failure(f"{top.name} has {chains} scan inputs and {len(port_bits(top, SCAN_OUT))} scan outputs")

    # chains from the netlist
    design = Design(modules)
    traced = {}
    untraced = {}
    used_items = set()
    for chain in range(chains):
        start = f"{SCAN_IN}[{chain}]"
        try:
            length, inversions, end, blocks = design.trace(top, start, used_items)
        except Failure as error:
            untraced[chain] = ("-", f"cannot be traced: {error}")
            continue
        if end != f"{SCAN_OUT}[{chain}]":
            untraced[chain] = (length, f"flops, but it ends at {end}")
        elif length == 0:
            untraced[chain] = (0, "flops, the input reaches the output without one")
        else:
            traced[chain] = (length, inversions % 2, blocks)
    total = design.flop_count(top.name)
    on_chains = sum(length for length, _, _ in traced.values())

    # no chain of the top's own flops is longer than a block's chain
    block_lengths = [length for length, _, blocks in traced.values() if blocks]
    own_lengths = {chain: length for chain, (length, _, blocks) in traced.items() if not blocks}
    if block_lengths and own_lengths:
        limit = max(block_lengths)
        longer = [f"chain {chain} holds {length}" for chain, length in own_lengths.items() if length > limit]
        report("chain_lengths", not longer, max(own_lengths.values()),
               f"flops at most on the own chains, at most {limit} on a block's chain"
               + (": " + ", ".join(longer[:4]) if longer else ""))
    if not untraced:
        missing = [name for number, (name, master, _) in enumerate(top.instances)
                   if FLOP.match(master) and number not in used_items]
        missing += [f"{name}/{bit}" for number, (name, master, _) in enumerate(top.instances) if master in modules
                    for bit in port_bits(modules[master], SCAN_IN) if (number, bit) not in used_items]
        if on_chains == total and not missing:
            report("chained_flops", True, total, "every scan flop is on a chain")
        else:
            report("chained_flops", False, on_chains, f"of {total} scan flops are on a chain, off the chains: "
                   + ", ".join(missing[:4]))
    try:
        simulate(options, work, top, netlists, modules, chains, traced, untraced, total, started)
    except Failure:
        for chain, (figure, note) in untraced.items():
            report(f"scan_chain_{chain}", False, figure, note)
        raise
    return chains


def simulate(options, work, top, netlists, modules, chains, traced, untraced, total, started):
    masters = {}
    for module in modules.values():
        for _, master, pins in module.instances:
            if master not in modules:
                masters[master] = masters.get(master, False) or any(pins.values())

    # pattern and testbench
    sources = cell_models(work, masters, options.timeout)
    generator = random.Random(20261222)
    longest = max([length for length, _, _ in traced.values()] or [total])
    cycles = longest + COMPARED_BITS
    columns = []
    for _ in range(chains):
        column = []
        bit = generator.randint(0, 1)
        while len(column) < cycles:
            column += [bit] * generator.randint(1, LONGEST_RUN)
            bit ^= 1
        columns.append(column[:cycles])
    pattern = [[column[index] for column in columns] for index in range(cycles)]
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(work, "scan_shift_dut.vh"), "w") as handle:
        handle.write(dut_instance(top))
    trace_file = os.path.join(work, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)

    # simulation
    image = os.path.join(work, "scan_shift.vvp")
    compile_started = time.time()
    run(["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb", "-I", work,
         "-P", f"scan_shift_tb.CHAINS={chains}", "-P", f"scan_shift_tb.CYCLES={cycles}",
         "-P", f"scan_shift_tb.PERIOD={PERIOD_NS}", TESTBENCH] + sources + netlists,
        os.path.join(work, "iverilog.log"), options.timeout)
    simulation_started = time.time()
    run(["vvp", "-n", image, f"+pattern={pattern_file}", f"+trace={trace_file}"],
        os.path.join(work, "vvp.log"), options.timeout)
    finished = time.time()

    if not os.path.isfile(trace_file):
        raise Failure("the simulation wrote no trace")
    with open(trace_file) as handle:
        lines = handle.read().split()
    if not lines or lines[-1] != "end" or len(lines) != cycles + 2:
        raise Failure(f"the simulation trace is incomplete ({len(lines)} of {cycles + 2} lines)")
    samples = [line[::-1] for line in lines[:-1]]
    if any(len(sample) != chains for sample in samples):
        raise Failure("the simulation trace has lines of the wrong width")

    # comparison
    for chain in range(chains):
        seen = [sample[chain] for sample in samples]
        sent = [row[chain] for row in pattern]
        if chain not in traced:
            figure, note = untraced[chain]
            shift = measured(sent, seen)
            report(f"scan_chain_{chain}", False, figure, note + (f", and it shifts as {shift}" if shift else ""))
            continue
        length, parity, blocks = traced[chain]
        unknown = sum(1 for bit in seen[length:] if bit not in "01")
        wrong = sum(1 for index in range(length, cycles + 1)
                    if seen[index] in "01" and int(seen[index]) != sent[index - length] ^ parity)
        compared = cycles + 1 - length
        polarity = "inverted" if parity else "true"
        if unknown == 0 and wrong == 0:
            via = f" through {', '.join(blocks)}" if blocks else ""
            report(f"scan_chain_{chain}", True, length, f"flops{via}, {compared} bits out {polarity}")
            continue
        first = next(index for index in range(length, cycles + 1)
                     if seen[index] not in "01" or int(seen[index]) != sent[index - length] ^ parity)
        note = f"flops, {wrong} wrong and {unknown} unknown of {compared} bits, first at shift {first}"
        shift = measured(sent, seen)
        if shift:
            note += f", it shifts as {shift}"
        report(f"scan_chain_{chain}", False, length, note)

    timing = (f"netlists, tracing and models {compile_started - started:.0f} s, compile {simulation_started - compile_started:.0f} s, "
              f"simulation {finished - simulation_started:.0f} s")
    print(f"info {top.name}: {total} scan flops, {cycles} shift cycles at {1000 / PERIOD_NS:.0f} MHz, {timing}")


# the delay and polarity at which the output repeats the input, if any
def measured(sent, seen):
    cycles = len(sent)
    for delay in range(0, cycles - 16):
        for parity in (0, 1):
            if all(seen[index] in "01" and int(seen[index]) == sent[index - delay] ^ parity
                   for index in range(delay, cycles + 1)):
                return f"a chain of {delay} flops, {'inverted' if parity else 'true'}"
    return ""


if __name__ == "__main__":
    try:
        chains = main()
    except Failure as error:
        report("scan_shift", False, "-", str(error))
        sys.exit(1)
    except Exception as error:
        report("scan_shift", False, "-", f"crash: {type(error).__name__}: {error}")
        sys.exit(1)
    if failed:
        report("scan_shift", False, len(failed), "failed: " + ", ".join(failed[:6]))
        sys.exit(1)
    report("scan_shift", True, chains, "chains, each shifted as traced")
    sys.exit(0)
