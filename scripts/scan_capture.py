#!/usr/bin/env python3
"""Shift patterns into the scan chains of a stitched netlist, pulse every clock once with scan_en low, shift the
responses out and compare each register with its D, or with its shifted value where its clock gate is closed."""

import argparse
import concurrent.futures
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

import scan_shift as shift
from scan_shift import Failure

PERIOD = shift.PERIOD
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def pin_reference(instance, pin):
    if IDENTIFIER.fullmatch(instance):
        return f"dut.{instance}.{pin}"
    return f"dut.\\{instance} .{pin}"


# cell models

def model_bodies(path):
    if not os.path.isfile(path):
        raise Failure(f"no cell models {path}")
    return re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", open(path).read(), re.S)


def cell_outputs(path):
    return {name: re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M) for name, body in model_bodies(path)}


def clock_buffers(path):
    # one input, one output and a plain assign between them
    buffers = {}
    for name, body in model_bodies(path):
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
        statements = [line.strip() for line in body.strip().splitlines() if line.strip()]
        if len(outputs) != 1 or len(inputs) != 1 or len(statements) != 3:
            continue
        match = re.fullmatch(r"assign\s+" + outputs[0] + r"\s*=\s*(~?)\s*" + inputs[0] + r"\s*;", statements[2])
        if match:
            buffers[name] = (inputs[0], bool(match.group(1)))
    return buffers


def flop_pins(path):
    # clock, data, output and reset pins of each scan flop, from its model
    flops = {}
    for name, body in model_bodies(path):
        sensitivity = re.search(r"always\s*@\s*\(([^)]*)\)", body)
        if not sensitivity or "posedge" not in sensitivity.group(1):
            continue
        edges = re.findall(r"\b(posedge|negedge)\s+(\w+)", sensitivity.group(1))
        mux = re.search(r"<=\s*\w+\s*\?\s*\w+\s*:\s*(\w+)\s*;", body)
        output = re.search(r"assign\s+(\w+)\s*=\s*(\w+)\s*;", body)
        if not mux or not output or edges[0][0] != "posedge":
            continue
        flops[name] = {
            "clock": edges[0][1],
            "data": mux.group(1),
            "out": output.group(1),
            "resets": [pin for edge, pin in edges[1:] if edge == "negedge"],
        }
    return flops


# clock tracing

def trace_clock(net, instances, drivers, buffers, gates, roots):
    path = []
    inverted = False
    seen = set()
    while net not in roots:
        if net in seen:
            raise Failure(f"clock net {net} lies on a loop")
        seen.add(net)
        if net not in drivers:
            raise Failure(f"clock net {net} has no driver and is no clock port")
        instance = drivers[net]
        cell, pins = instances[instance]
        if cell in buffers:
            pin, inverting = buffers[cell]
            inverted ^= inverting
            net = pins.get(pin, "")
        elif cell in gates:
            path.append(instance)
            net = pins.get(gates[cell]["clock"], "")
        else:
            raise Failure(f"clock net {net} is driven by {instance} ({cell}), no buffer, inverter or clock gate")
    return net, path, inverted


def clock_structure(chains, instances, kinds, models, gates, roots):
    outputs = cell_outputs(models)
    for cell, roles in gates.items():
        outputs[cell] = [roles["out"]]
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for pin in outputs.get(cell, []):
            if pin in pins:
                drivers[pins[pin].strip()] = instance
    buffers = clock_buffers(models)
    flops = flop_pins(models)

    registers = []
    latches = []
    for index, rows in chains.items():
        position = 0
        for instance, cell, clock in rows:
            if instance not in instances:
                raise Failure(f"chain {index}: {instance} is not in the netlist")
            netlist_cell, pins = instances[instance]
            if netlist_cell != cell:
                raise Failure(f"chain {index}: {instance} is a {netlist_cell} in the netlist, not a {cell}")
            # a lockup latch passes its bit in the same cycle and holds nothing across the capture
            if kinds.get(cell) == "latch":
                latches.append((index, instance))
                continue
            if cell not in flops:
                raise Failure(f"chain {index}: {instance} ({cell}) is no scan flop of the cell models")
            roles = flops[cell]
            root, path, inverted = trace_clock(pins.get(roles["clock"], "").strip(), instances, drivers, buffers,
                                               gates, roots)
            if inverted:
                raise Failure(f"chain {index}: {instance} is clocked through an odd number of inverters")
            if root != clock:
                raise Failure(f"chain {index}: {instance} is clocked from {root}, the chain table says {clock}")
            registers.append({"chain": index, "position": position, "instance": instance, "roles": roles,
                              "clock": root, "gates": path})
            position += 1

    gate_list = {}
    for instance, (cell, pins) in sorted(instances.items()):
        if cell not in gates:
            continue
        # an unused spare gate has its clock tied and its output open, and gates no register
        if not pins.get(gates[cell]["out"], "").strip() and instance.startswith("spare_"):
            continue
        root, _, inverted = trace_clock(pins.get(gates[cell]["clock"], "").strip(), instances, drivers,
                                        buffers, gates, roots)
        if inverted:
            raise Failure(f"clock gate {instance} is clocked through an odd number of inverters")
        gate_list[instance] = {"clock": root, "enable": gates[cell]["enable"]}
    return registers, latches, gate_list


# cell functions for the solver

TOKEN = re.compile(r"\s*(1'b[01zx]|[A-Za-z_]\w*|[~&|^?:()])")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read cell function {text!r}")
        found.append(match.group(1))
        position = match.end()
    return found


def smt_expression(text, terms):
    # ~ binds tightest, then &, ^, |, and ?: last, as in Verilog
    words = tokens(text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take(expected=None):
        nonlocal position
        word = peek()
        if word is None or (expected and word != expected):
            raise Failure(f"cannot read cell function {text!r}")
        position += 1
        return word

    def primary():
        word = take()
        if word == "~":
            return f"(not {primary()})"
        if word == "(":
            inner = choice()
            take(")")
            return inner
        if word == "1'b0":
            return "false"
        if word == "1'b1":
            return "true"
        if word in terms:
            return terms[word]
        raise Failure(f"cell function {text!r} reads {word}, which is no pin")

    def chain(operator, lower, name):
        items = [lower()]
        while peek() == operator:
            take()
            items.append(lower())
        return items[0] if len(items) == 1 else f"({name} {' '.join(items)})"

    def conjunction():
        return chain("&", primary, "and")

    def parity():
        return chain("^", conjunction, "xor")

    def disjunction():
        return chain("|", parity, "or")

    def choice():
        condition = disjunction()
        if peek() == "?":
            take()
            high = choice()
            take(":")
            low = choice()
            return f"(ite {condition} {high} {low})"
        return condition

    result = choice()
    if peek() is not None:
        raise Failure(f"cannot read cell function {text!r}")
    return result


def cell_functions(path):
    # output pin to function text for every combinational cell; sequential cells stay free
    functions = {}
    for name, body in model_bodies(path):
        if re.search(r"\balways\b", body):
            continue
        inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
        assigns = dict(re.findall(r"assign\s+(\w+)\s*=\s*([^;]+);", body))
        functions[name] = (inputs, assigns)
    return functions


class Solver:
    """The netlist's logic in capture, with register outputs and functional inputs free."""

    def __init__(self, instances, models, gates, macros, fixed, free_inputs):
        self.instances = instances
        self.functions = cell_functions(models)
        outputs = cell_outputs(models)
        for cell, roles in gates.items():
            outputs[cell] = [roles["out"]]
        self.drivers = {}
        for instance, (cell, pins) in instances.items():
            for pin in outputs.get(cell, []):
                if pin in pins:
                    self.drivers[pins[pin].strip()] = (instance, pin)
        self.macros = macros
        self.fixed = fixed
        self.free_inputs = free_inputs
        self.names = {}
        self.definitions = {}
        self.free = {}
        self.memory = set()
        self.pending = []

    def term(self, net):
        net = net.strip()
        if re.fullmatch(r"1'[bh]0", net):
            return "false"
        if re.fullmatch(r"1'[bh]1", net):
            return "true"
        if net in self.names:
            return self.names[net]
        name = f"n{len(self.names)}"
        self.names[net] = name
        if net in self.fixed:
            self.definitions[name] = "true" if self.fixed[net] else "false"
            return name
        if net in self.free_inputs or net not in self.drivers:
            self.free[name] = net
            return name
        instance, pin = self.drivers[net]
        cell, pins = self.instances[instance]
        if cell in self.functions and pin in self.functions[cell][1]:
            self.definitions[name] = None
            self.pending.append((name, cell, pins, pin))
        elif cell in self.macros:
            self.free[name] = net
            self.memory.add(name)
        else:
            self.free[name] = net
        return name

    def close(self):
        while self.pending:
            name, cell, pins, pin = self.pending.pop()
            inputs, assigns = self.functions[cell]
            terms = {input_pin: self.term(pins.get(input_pin, "")) for input_pin in inputs}
            self.definitions[name] = smt_expression(assigns[pin], terms)

    def cone(self, names):
        # every term that a set of terms reads
        found = set()
        stack = list(names)
        while stack:
            name = stack.pop()
            if name in found:
                continue
            found.add(name)
            if name in self.definitions:
                stack += re.findall(r"\bn\d+\b", self.definitions[name])
        return found

    def script(self, condition, modelled, timeout):
        cone = sorted(self.cone(re.findall(r"\bn\d+\b", condition)), key=lambda name: int(name[1:]))
        lines = [f"(set-option :timeout {timeout * 1000})"]
        lines += [f"(declare-const {name} Bool)" for name in cone]
        lines += [f"(assert (= {name} {self.definitions[name]}))" for name in cone if name in self.definitions]
        # memory outputs read 0 where the simulation's model is meant, and anything otherwise
        if modelled:
            lines += [f"(assert (not {name}))" for name in cone if name in self.memory]
        lines += [f"(assert {condition})", "(check-sat)"]
        free = [name for name in cone if name in self.free]
        if free:
            lines.append(f"(get-value ({' '.join(free)}))")
        return "\n".join(lines) + "\n"


def solve(solver, queries, command, folder, timeout, jobs):
    # one solver run for each query, on the query's own cone
    os.makedirs(folder, exist_ok=True)

    def answer(item):
        index, (condition, modelled) = item
        path = os.path.join(folder, f"query_{index}.smt2")
        with open(path, "w") as stream:
            stream.write(solver.script(condition, modelled, timeout))
        try:
            result = subprocess.run(shlex.split(command) + [path], capture_output=True, text=True,
                                    timeout=timeout + 30)
        except FileNotFoundError:
            raise Failure(f"solver not found: {command}")
        except subprocess.TimeoutExpired:
            return "unknown", {}
        verdict = result.stdout.split("\n", 1)[0].strip()
        if verdict not in ("sat", "unsat", "unknown"):
            raise Failure(f"solver gave no verdict on {path}: {(result.stdout + result.stderr)[-300:]}")
        values = {name: value == "true" for name, value in re.findall(r"\((n\d+) (true|false)\)", result.stdout)}
        return verdict, values

    with concurrent.futures.ThreadPoolExecutor(max(1, jobs)) as pool:
        return list(pool.map(answer, enumerate(queries)))


# design

class Design:
    def __init__(self, args):
        self.chains, self.chain_ports = shift.read_chains(args.chains)
        self.ports, self.instances = shift.read_netlist(args.netlist, args.top)
        self.kinds = shift.read_models(args.models)
        self.extra_path = os.path.join(args.out, "extra_cells.v")
        known = set(self.kinds)
        shift.write_extra_models(self.instances, self.kinds, args.liberty, args.macro_liberty, self.extra_path)

        self.gates = {}
        for cell in sorted({cell for cell, _ in self.instances.values()}):
            roles = shift.clock_gate_pins(cell, args.liberty)
            if roles is not None:
                self.gates[cell] = roles
        self.macros = {cell for cell in self.kinds if cell not in known and cell not in self.gates}

        port_names = {name for _, name, _ in self.ports}
        missing = [name for name in args.clock + [args.scan_enable] + args.high if name not in port_names]
        if missing:
            raise Failure(f"no port {', '.join(missing)} on {args.top}")
        self.registers, self.latches, self.gate_list = clock_structure(
            self.chains, self.instances, self.kinds, args.models, self.gates, set(args.clock))
        if not self.registers:
            raise Failure("no scan flop on any chain")

        self.order = list(self.chains)
        self.order_position = {chain: position for position, chain in enumerate(self.order)}
        self.clock_index = {clock: position for position, clock in enumerate(args.clock)}
        self.lengths = defaultdict(int)
        self.by_chain = defaultdict(list)
        for register in self.registers:
            self.lengths[register["chain"]] += 1
            self.by_chain[register["chain"]].append(register)
        self.cycles = max(self.lengths.values())
        self.widths = {self.order_position[chain]: self.lengths[chain] for chain in self.order}
        self.gate_names = sorted(self.gate_list)
        self.gate_index = {name: position for position, name in enumerate(self.gate_names)}
        self.behind = {name: [] for name in self.gate_names}
        for register in self.registers:
            for name in register["gates"]:
                self.behind[name].append(register)

        # functional inputs take random values in each capture; bit i of the stimulus word is input_bits[i]
        scan_buses = {shift.port_bit(self.chain_ports[chain][0])[0] for chain in self.order}
        fixed_ports = set(args.clock) | set(args.high) | {args.scan_enable} | scan_buses
        self.inputs = [(name, width) for direction, name, width in self.ports
                       if direction == "input" and name not in fixed_ports]
        self.input_bits = []
        for name, width in reversed(self.inputs):
            self.input_bits += [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        self.fixed = {}
        for direction, name, width in self.ports:
            if direction != "input" or name not in fixed_ports:
                continue
            value = name in args.high
            for bit in (range(width) if width else [None]):
                self.fixed[name if bit is None else f"{name}[{bit}]"] = value


# patterns

def random_pattern(seed, index, design, label):
    density = DENSITIES[index % len(DENSITIES)]
    generator = random.Random(f"{seed}:{index}")
    values = {chain: [int(generator.random() < density) for _ in range(design.lengths[chain])]
              for chain in design.order}
    stimulus = [int(generator.random() < density) for _ in design.input_bits]
    return {"values": values, "stimulus": stimulus, "label": label}


def write_patterns(design, patterns, paths):
    with open(paths["fill"], "w") as stream:
        for pattern in patterns:
            for cycle in range(design.cycles):
                bit = design.cycles - 1 - cycle
                word = [str(pattern["values"][chain][bit]) if bit < design.lengths[chain] else "0"
                        for chain in reversed(design.order)]
                stream.write("".join(word) + "\n")
    with open(paths["stimulus"], "w") as stream:
        for pattern in patterns:
            stream.write("".join(map(str, reversed(pattern["stimulus"]))) + "\n" if pattern["stimulus"] else "0\n")


# testbench

def testbench(args, design, count, paths):
    clocks = args.clock
    chain_count = len(design.order)
    lines = ["`timescale 1ns/1ps", "", "module scan_capture_tb;"]
    for direction, name, width in design.ports:
        span = f"[{width - 1}:0] " if width else ""
        if direction == "output":
            lines.append(f"  wire {span}{name};")
        else:
            value = "1'b1" if name in args.high or name == args.scan_enable else "0"
            lines.append(f"  reg {span}{name} = {value};")
    lines += [
        f"  reg [{chain_count - 1}:0] fill [0:{count * design.cycles - 1}];",
        f"  reg [{max(1, len(design.input_bits)) - 1}:0] stimulus [0:{count - 1}];",
        f"  reg [{chain_count - 1}:0] word;",
        f"  reg [{design.cycles - 1}:0] unloaded [0:{chain_count - 1}];",
        "  integer pattern;",
        "  integer cycle;",
        "",
        f"  {args.top} dut (",
        ",\n".join(f"    .{name}({name})" for _, name, _ in design.ports),
        "  );",
        "",
    ]

    # clocks behind the first trail it, as in the shift simulation
    for clock in clocks[1:]:
        lines.append(f"  always @({clocks[0]}) {clock} <= #{args.lag:g} {clocks[0]};")
    lines.append("")

    # register pins, bit i for the chain's register i
    for position, chain in enumerate(design.order):
        members = design.by_chain[chain]
        width = len(members)
        if not width:
            continue
        for name, pin in (("q", "out"), ("d", "data")):
            refs = ", ".join(pin_reference(member["instance"], member["roles"][pin]) for member in reversed(members))
            lines.append(f"  wire [{width - 1}:0] {name}_{position} = {{{refs}}};")
        resets = []
        for member in reversed(members):
            pins = [pin_reference(member["instance"], pin) for pin in member["roles"]["resets"]]
            resets.append(" & ".join(pins) if pins else "1'b1")
        lines.append(f"  wire [{width - 1}:0] r_{position} = {{{', '.join(resets)}}};")
        lines.append(f"  reg [{width - 1}:0] q_{position}_seen;")
        for clock_index in range(len(clocks)):
            lines.append(f"  reg [{width - 1}:0] d_{position}_{clock_index}_seen;")
            lines.append(f"  reg [{width - 1}:0] r_{position}_{clock_index}_seen;")
    gate_width = max(1, len(design.gate_names))
    if design.gate_names:
        refs = ", ".join(pin_reference(name, design.gate_list[name]["enable"]) for name in reversed(design.gate_names))
        lines.append(f"  wire [{gate_width - 1}:0] enable = {{{refs}}};")
    else:
        lines.append("  wire enable = 1'b0;")
    for clock_index in range(len(clocks)):
        lines.append(f"  reg [{gate_width - 1}:0] enable_{clock_index}_seen;")
    lines.append("")

    def sample(clock_index):
        taken = [f"        enable_{clock_index}_seen = enable;"]
        for position, chain in enumerate(design.order):
            if design.by_chain[chain]:
                if clock_index == 0:
                    taken.append(f"        q_{position}_seen = q_{position};")
                taken.append(f"        d_{position}_{clock_index}_seen = d_{position};")
                taken.append(f"        r_{position}_{clock_index}_seen = r_{position};")
        return taken

    lines += ["  initial begin", f"    $readmemb(\"{paths['fill']}\", fill);"]
    if design.input_bits:
        lines.append(f"    $readmemb(\"{paths['stimulus']}\", stimulus);")
    lines += [
        f"    #{5 * PERIOD:g};",
        f"    for (pattern = 0; pattern <= {count}; pattern = pattern + 1) begin",
        f"      for (cycle = 0; cycle < {design.cycles}; cycle = cycle + 1) begin",
        f"        word = pattern < {count} ? fill[pattern * {design.cycles} + cycle] : {chain_count}'b0;",
    ]
    for position, chain in enumerate(design.order):
        bus, bit = shift.port_bit(design.chain_ports[chain][0])
        lines.append(f"        {bus}[{bit}] = word[{position}];")
    lines.append(f"        #{PERIOD / 2 - 1:g};")
    for position, chain in enumerate(design.order):
        bus, bit = shift.port_bit(design.chain_ports[chain][1])
        lines.append(f"        unloaded[{position}][cycle] = {bus}[{bit}];")
    lines += [
        f"        #1 {clocks[0]} = 1'b1;",
        f"        #{PERIOD / 2:g} {clocks[0]} = 1'b0;",
        "      end",
        "      if (pattern > 0)",
        f"        for (cycle = 0; cycle < {chain_count}; cycle = cycle + 1)",
        "          $display(\"unload %0d %0d %b\", pattern - 1, cycle, unloaded[cycle]);",
        f"      if (pattern < {count}) begin",
        f"        #{PERIOD / 2:g};",
        f"        {args.scan_enable} = 1'b0;",
    ]
    for position, chain in enumerate(design.order):
        bus, bit = shift.port_bit(design.chain_ports[chain][0])
        lines.append(f"        {bus}[{bit}] = 1'b0;")
    if design.input_bits:
        lines.append(f"        {{{', '.join(name for name, _ in design.inputs)}}} = stimulus[pattern];")
    lines.append(f"        #{PERIOD / 2 - 1:g};")
    lines += sample(0)
    lines.append(f"        #1 {clocks[0]} = 1'b1;")
    if len(clocks) > 1:
        # a later clock's D and enables are taken just before its own edge, after the first clock's registers moved
        lines.append(f"        #{args.lag - 1:g};")
        for clock_index in range(1, len(clocks)):
            lines += sample(clock_index)
        lines.append(f"        #{PERIOD / 2 - args.lag + 1:g} {clocks[0]} = 1'b0;")
    else:
        lines.append(f"        #{PERIOD / 2:g} {clocks[0]} = 1'b0;")
    lines.append(f"        #{PERIOD / 2:g};")
    for clock_index in range(len(clocks)):
        lines.append(f"        $display(\"enable %0d {clock_index} %b\", pattern, enable_{clock_index}_seen);")
    for position, chain in enumerate(design.order):
        if not design.by_chain[chain]:
            continue
        lines.append(f"        $display(\"q %0d {position} %b\", pattern, q_{position}_seen);")
        for clock_index in range(len(clocks)):
            for name in ("d", "r"):
                lines.append(f"        $display(\"{name} %0d {position} {clock_index} %b\", pattern, "
                             f"{name}_{position}_{clock_index}_seen);")
    lines += [
        f"        {args.scan_enable} = 1'b1;",
        "      end",
        "    end",
        f"    $display(\"patterns %0d\", {count});",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(args, files, folder):
    log_path = os.path.join(folder, "simulation.log")
    command = [word.format(files=files, top="scan_capture_tb") for word in shlex.split(args.run)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder, timeout=args.timeout)
        except FileNotFoundError:
            raise Failure(f"simulator not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation stopped after {args.timeout} s")
    if result.returncode != 0:
        raise Failure(f"simulator exited with {result.returncode}, see {log_path}")
    return open(log_path).read()


def read_results(text, count, design, clock_count):
    results = defaultdict(dict)
    finished = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("unload", "enable", "q") and len(words) == 4:
            results[int(words[1])][(words[0], int(words[2]))] = words[3][::-1]
        elif words[0] in ("d", "r") and len(words) == 5:
            results[int(words[1])][(words[0], int(words[2]), int(words[3]))] = words[4][::-1]
        elif words[0] == "patterns" and len(words) == 2:
            finished = int(words[1]) == count
    if not finished:
        raise Failure("the simulation ended before its last pattern")
    sizes = {("enable", clock_index): max(1, len(design.gate_names)) for clock_index in range(clock_count)}
    for position, width in design.widths.items():
        if not width:
            continue
        sizes[("q", position)] = width
        sizes[("unload", position)] = design.cycles
        for clock_index in range(clock_count):
            sizes[("d", position, clock_index)] = width
            sizes[("r", position, clock_index)] = width
    for pattern in range(count):
        for key, size in sizes.items():
            bits = results[pattern].get(key)
            if bits is None:
                raise Failure(f"pattern {pattern}: no {' '.join(map(str, key))} line in the log")
            if len(bits) != size:
                raise Failure(f"pattern {pattern}: {' '.join(map(str, key))} has {len(bits)} bits, not {size}")
    return results


def run_patterns(args, design, patterns, name):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    paths = {kind: os.path.join(folder, f"{kind}.txt") for kind in ("fill", "stimulus")}
    write_patterns(design, patterns, paths)
    tb_path = os.path.join(folder, "scan_capture_tb.sv")
    with open(tb_path, "w") as stream:
        stream.write(testbench(args, design, len(patterns), paths))
    files = os.path.join(folder, "files.f")
    with open(files, "w") as stream:
        for path in (tb_path, args.models, design.extra_path, args.netlist):
            stream.write(os.path.abspath(path) + "\n")
    text = simulate(args, os.path.abspath(files), folder)
    return read_results(text, len(patterns), design, len(args.clock))


# verdicts

def judge(design, results, pattern, seen):
    wrong = []
    unknown = 0
    shifted_wrong = 0
    resets = 0
    for register in design.registers:
        position = design.order_position[register["chain"]]
        bit = register["position"]
        domain = design.clock_index[register["clock"]]
        held = results[("q", position)][bit]
        data = results[("d", position, domain)][bit]
        reset = results[("r", position, domain)][bit]
        enables = [results[("enable", domain)][design.gate_index[name]] for name in register["gates"]]
        # register i's response leaves the chain after those of the registers behind it
        out = results[("unload", position)][design.lengths[register["chain"]] - 1 - bit]
        if held != str(pattern["values"][register["chain"]][bit]):
            shifted_wrong += 1
        if reset != "1":
            resets += 1
        if any(value not in "01" for value in [held, data, reset, out] + enables):
            unknown += 1
            continue
        closed = "0" in enables
        expected = held if closed else data
        if out != expected:
            wrong.append((register, expected, out, closed))
            continue
        if data == held:
            continue
        # a changed D shows a gate's state where every other gate on the register's clock is open
        for depth, name in enumerate(register["gates"]):
            if "0" in enables[:depth] + enables[depth + 1:]:
                continue
            seen[(name, "low" if enables[depth] == "0" else "high")] += 1
    return wrong, unknown, shifted_wrong, resets


def enable_values(design, results, tally):
    for name, gate in design.gate_list.items():
        value = results[("enable", design.clock_index[gate["clock"]])][design.gate_index[name]]
        if value in "01":
            tally[(name, "low" if value == "0" else "high")] += 1


# targets for the solver

def target_queries(design, solver, sides):
    queries = []
    for name, state in sides:
        value = "false" if state == "low" else "true"
        enable_net = design.instances[name][1][design.gate_list[name]["enable"]]
        enable = solver.term(enable_net)
        changes = []
        for register in design.behind[name]:
            pins = design.instances[register["instance"]][1]
            data = solver.term(pins[register["roles"]["data"]])
            held = solver.term(pins[register["roles"]["out"]])
            others = [solver.term(design.instances[other][1][design.gate_list[other]["enable"]])
                      for other in register["gates"] if other != name]
            changes.append(f"(and (xor {data} {held}) {' '.join(others)} true)")
        queries.append((name, state, f"(and (= {enable} {value}) (or {' '.join(changes)} false))", enable))
    solver.close()
    script = []
    for name, state, changed, enable in queries:
        script.append((changed, True))
        script.append((changed, False))
        script.append((f"(= {enable} {'false' if state == 'low' else 'true'})", False))
    return script


def assignment(design, solver, values, held_nets, input_positions):
    chosen = {}
    for name, value in values.items():
        net = solver.free.get(name)
        if net in held_nets:
            chosen[held_nets[net]] = int(value)
        elif net in input_positions:
            chosen[("input", input_positions[net])] = int(value)
    return chosen


def pack(assignments):
    # targets whose free bits agree share a pattern
    packed = []
    for wanted in assignments:
        for pattern in packed:
            if all(pattern.get(key, value) == value for key, value in wanted.items()):
                pattern.update(wanted)
                break
        else:
            packed.append(dict(wanted))
    return packed


def run(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    design = Design(args)
    seen = defaultdict(int)
    enabled = defaultdict(int)
    report = []
    counts = {"passed": 0, "failed": 0}
    wrong_by_gate = defaultdict(int)
    examples = []

    def judge_all(patterns, results):
        for index, pattern in enumerate(patterns):
            wrong, unknown, shifted_wrong, resets = judge(design, results[index], pattern, seen)
            enable_values(design, results[index], enabled)
            problems = []
            if wrong:
                problems.append(f"{len(wrong)} registers wrong")
            for register, expected, out, closed in wrong:
                gate = register["gates"][0] if register["gates"] else "no gate"
                wrong_by_gate[(gate, closed)] += 1
                if len(examples) < args.examples:
                    state = "closed" if closed else "open" if register["gates"] else "free-running"
                    examples.append(f"{pattern['label']}: {register['instance']} (chain {register['chain']}, "
                                    f"register {register['position']}, gate {state}) gave {out}, expected {expected}")
            if unknown:
                problems.append(f"{unknown} registers unknown")
            if shifted_wrong:
                problems.append(f"{shifted_wrong} registers did not hold their shifted bit before the capture")
            if resets:
                problems.append(f"{resets} registers with a reset asserted or unknown at the capture")
            if problems:
                counts["failed"] += 1
                report.append(f"{pattern['label']}, FAILED: {'; '.join(problems)}")
            else:
                counts["passed"] += 1
                report.append(f"{pattern['label']}, passed: {len(design.registers)} registers")

    patterns = [random_pattern(args.seed, index, design,
                               f"random pattern {index} (fill density {DENSITIES[index % len(DENSITIES)]:g})")
                for index in range(args.patterns)]
    judge_all(patterns, run_patterns(args, design, patterns, "random"))

    # the solver looks for a fill that shows each state not yet seen, or proves that none can
    sides = [(name, state) for name in design.gate_names for state in ("low", "high")
             if design.behind[name] and not seen[(name, state)]]
    proved = {}
    found = {}
    memory = {}
    if sides:
        input_positions = {net: position for position, net in enumerate(design.input_bits)}
        solver = Solver(design.instances, args.models, design.gates, design.macros, design.fixed,
                        set(input_positions))
        held_nets = {}
        for register in design.registers:
            net = design.instances[register["instance"]][1][register["roles"]["out"]].strip()
            held_nets[net] = (register["chain"], register["position"])
        queries = target_queries(design, solver, sides)
        answers = solve(solver, queries, args.solver, os.path.join(args.out, "solver"), args.solver_timeout,
                        args.jobs)
        wanted = []
        for position, side in enumerate(sides):
            modelled, _ = answers[3 * position]
            values = answers[3 * position][1]
            changed, _ = answers[3 * position + 1]
            alone, _ = answers[3 * position + 2]
            if modelled == "sat":
                found[side] = assignment(design, solver, values, held_nets, input_positions)
                wanted.append(found[side])
            elif modelled == "unsat" and changed == "sat":
                memory[side] = True
            elif modelled == "unsat" and changed == "unsat":
                proved[side] = "never" if alone == "unsat" else "unchanged"
        targeted = []
        for index, bits in enumerate(pack(wanted)):
            pattern = random_pattern(args.seed, args.patterns + index, design, f"targeted pattern {index}")
            for key, value in bits.items():
                if key[0] == "input":
                    pattern["stimulus"][key[1]] = value
                else:
                    pattern["values"][key[0]][key[1]] = value
            targeted.append(pattern)
        if targeted:
            judge_all(targeted, run_patterns(args, design, targeted, "targeted"))
        unanswered = len(sides) - len(found) - len(proved) - len(memory)
        report.append(f"solver: {len(sides)} gate states left by {args.patterns} random patterns, "
                      f"{len(found)} found and tried in {len(targeted)} targeted patterns, {len(proved)} proved "
                      f"impossible, {len(memory)} only with memory data other than the model's zeros, "
                      f"{unanswered} without an answer")

    free = sum(1 for register in design.registers if not register["gates"])
    gated = sum(1 for name in design.gate_names if design.behind[name])
    report.insert(0, f"registers: {len(design.registers)} on {len(design.order)} chains, "
                     f"{len(design.registers) - free} behind {gated} clock gates, {free} behind none; "
                     f"{len(design.latches)} lockup latch{'es' if len(design.latches) != 1 else ''} passed through")
    for (name, closed), count in sorted(wrong_by_gate.items()):
        state = "closed" if closed else "open" if name != "no gate" else "free-running"
        report.append(f"wrong behind {name} ({state}): {count}")
    report += examples

    # coverage
    covered = [name for name in design.gate_names if seen[(name, "low")] and seen[(name, "high")]]
    reasons = {}
    open_gates = []
    for name in design.gate_names:
        if name in covered:
            continue
        if not design.behind[name]:
            reasons[name] = ["no scan register behind it"]
            open_gates.append(name)
            continue
        notes = []
        unexplained = False
        for state in ("low", "high"):
            if seen[(name, state)]:
                continue
            side = (name, state)
            if proved.get(side) == "never":
                notes.append(f"enable never {state} in capture (proved)")
            elif proved.get(side) == "unchanged":
                notes.append(f"with the enable {state} every register's D equals its shifted value (proved; "
                             f"enable {state} in {enabled[side]} patterns)")
            elif side in memory:
                notes.append(f"enable {state} with a changed D needs memory read data, which the model holds at 0")
            elif side in found:
                notes.append(f"enable {state} with a changed D was found by the solver, but not seen in simulation")
                unexplained = True
            else:
                notes.append(f"enable {state} with a changed D not seen, and the solver gave no answer")
                unexplained = True
        reasons[name] = notes
        if unexplained:
            open_gates.append(name)
    report.append(f"clock gates covered: {len(covered)} of {len(design.gate_names)}, each seen closed and open "
                  f"with a register whose D differed from its shifted value")
    by_reason = defaultdict(int)
    for name, notes in reasons.items():
        by_reason[re.sub(r" \(proved; enable \w+ in \d+ patterns\)", " (proved)", "; ".join(notes))] += 1
    report.append(f"not covered: {len(reasons)}, of which {len(open_gates)} without a proof")
    for reason, count in sorted(by_reason.items(), key=lambda item: -item[1]):
        report.append(f"  {count} gate{'s' if count != 1 else ''}: {reason}")
    for name, notes in reasons.items():
        report.append(f"not covered: {name}: {'; '.join(notes)}")
    if open_gates:
        counts["failed"] += 1
    report.append(f"run time {time.time() - started:.0f} s")
    report.append(f"{counts['passed']} passed, {counts['failed']} failed")
    print("\n".join(report))
    with open(os.path.join(args.out, "verdict.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    return 0 if counts["failed"] == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="cell models without delays")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the clock gates")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--solver", default="z3 -smt2", help="SMT-LIB solver command, the script's path appended")
    parser.add_argument("--solver-timeout", type=int, default=20, help="s for each query")
    parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side")
    parser.add_argument("--top", default="chiloe_fmx")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--lag", type=float, default=10.0, help="ns by which later clocks trail the first")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--high", nargs="+", default=["scan_mode", "rst_line_n", "presetn"])
    parser.add_argument("--patterns", type=int, default=24, help="random patterns ahead of the targeted ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--examples", type=int, default=10, help="wrong registers listed by name")
    parser.add_argument("--timeout", type=int, default=900, help="s for each simulation")
    args = parser.parse_args()
    args.clock = args.clock or ["clk_line", "pclk"]
    args.out = os.path.abspath(args.out)
    if not 1 < args.lag < PERIOD / 2:
        parser.error("the lag must lie between 1 ns and half the period")
    if args.patterns < 1:
        parser.error("at least one random pattern is needed")
    try:
        return run(args)
    except Failure as failure:
        print(f"scan capture check did not run: {failure}")
        print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
