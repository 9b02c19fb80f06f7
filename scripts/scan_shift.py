#!/usr/bin/env python3
"""Shift a known stream through every scan chain of a stitched netlist and compare what comes out."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

PERIOD = 40.0
BLOCK_HEAD = [1, 1, 1, 0]
BLOCK_FILL = [0, 0, 1, 1] * 5
RESET_PINS = ("RESET_B", "SET_B")
SYNCHRONIZER = re.compile(r"reset_sync\.stage\d")


class Failure(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference(net):
    net = net.strip()
    if net.startswith("\\"):
        return "dut." + net + " "
    return "dut." + net


# chain file

def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain file {path}")
    chains = defaultdict(list)
    ports = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            if not line.strip():
                continue
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            index = int(row["chain"])
            chains[index].append((int(row["position"]), row["instance"], row["cell"], row["clock"]))
            ports[index] = (row["scan_in"], row["scan_out"])
    for index, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            raise Failure(f"chain {index} has gaps in its positions")
    return {index: [row[1:] for row in rows] for index, rows in sorted(chains.items())}, ports


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        raise Failure(f"scan port {name} is not a bit of a bus")
    return match.group(1), int(match.group(2))


# netlist

def read_netlist(path, top):
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"no module {top} in {path}")
    body = match.group(1)

    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports.append((direction, name.strip(), width))

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections))
        instances[plain(name)] = (cell, pins)
    return ports, instances


# cell models

def read_models(path):
    if not os.path.isfile(path):
        raise Failure(f"no cell models {path}")
    kinds = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", open(path).read(), re.S):
        if re.search(r"always\s*@\s*\([^)]*\b(posedge|negedge)\b", body):
            kinds[name] = "flop"
        elif re.search(r"always\s*@\s*\*", body):
            kinds[name] = "latch"
        else:
            kinds[name] = "logic"
    return kinds


def liberty_cell(text, name):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, position)
        if not brace:
            raise Failure(f"cell {name} is not closed in its Liberty")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return text[match.end():position - 1]


def liberty_groups(body, kind):
    # groups of one kind at the top level of a cell body, with their own text
    groups = []
    depth = 0
    position = 0
    opener = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|[{}]")
    while True:
        match = opener.search(body, position)
        if not match:
            return groups
        if match.group(1):
            if depth == 0 and match.group(1) == kind:
                start = match.end()
                inner = 1
                scan = start
                while inner:
                    brace = re.compile(r"[{}]").search(body, scan)
                    inner += 1 if brace.group() == "{" else -1
                    scan = brace.end()
                groups.append((match.group(2), body[start:scan - 1]))
                position = scan
                continue
            depth += 1
        elif match.group() == "{":
            depth += 1
        else:
            depth -= 1
        position = match.end()


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def macro_model(name, libraries):
    for path in libraries:
        text = open(path).read()
        body = liberty_cell(text, name)
        if body is None:
            continue
        widths = {}
        for type_name, type_body in re.findall(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            widths[type_name] = (int(attribute(type_body, "bit_from")), int(attribute(type_body, "bit_to")))
        declarations = []
        for kind in ("pin", "bus"):
            for pin, pin_body in liberty_groups(body, kind):
                direction = attribute(pin_body, "direction")
                if direction not in ("input", "output"):
                    continue
                span = ""
                if kind == "bus":
                    bit_from, bit_to = widths[attribute(pin_body, "bus_type")]
                    span = f"[{bit_from}:{bit_to}] "
                declarations.append((pin, direction, span))
        lines = [f"module {name}({', '.join(pin for pin, _, _ in declarations)});"]
        for pin, direction, span in declarations:
            lines.append(f"  {direction} {span}{pin};")
        # outputs at 0, since no test here reads the memory
        for pin, direction, span in declarations:
            if direction == "output":
                lines.append(f"  assign {pin} = 0;")
        lines.append("endmodule")
        return "\n".join(lines)
    return None


def clock_gate_pins(name, libraries):
    for path in libraries:
        body = liberty_cell(open(path).read(), name)
        if body is None:
            continue
        if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol":
            return None
        roles = {}
        for pin, pin_body in liberty_groups(body, "pin"):
            for role in ("clock", "enable", "test", "out"):
                if attribute(pin_body, f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if not {"clock", "enable", "out"} <= roles.keys():
            return None
        return roles
    return None


def clock_gate_model(name, libraries):
    roles = clock_gate_pins(name, libraries)
    if roles is None:
        return None
    enables = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")
    pins = [roles["out"], roles["clock"], roles["enable"]] + ([roles["test"]] if "test" in roles else [])
    lines = [f"module {name}({', '.join(pins)});", f"  output {roles['out']};"]
    lines += [f"  input {pin};" for pin in pins[1:]]
    lines += [
        "  reg enabled;",
        "  always @*",
        f"    if (!{roles['clock']}) enabled = {enables};",
        f"  assign {roles['out']} = {roles['clock']} & enabled;",
        "endmodule",
    ]
    return "\n".join(lines)


def write_extra_models(instances, kinds, liberty, macro_liberty, path):
    # models for what the cell models leave out
    extra = []
    for cell in sorted({cell for cell, _ in instances.values()}):
        if cell in kinds:
            continue
        model = macro_model(cell, macro_liberty) or clock_gate_model(cell, liberty)
        if model is None:
            raise Failure(f"no model for cell {cell}")
        extra.append(model)
        kinds[cell] = "other"
    with open(path, "w") as stream:
        stream.write("\n\n".join(extra) + "\n")


# stream

def pattern(chain, cycles):
    bits = []
    block = 0
    while len(bits) < cycles:
        bits += BLOCK_HEAD + [int(bit) for bit in f"{chain:04b}{block % 256:08b}"] + BLOCK_FILL
        block += 1
    return bits[:cycles]


def testbench(args, ports, chains, chain_ports, reset_nets, cycles, streams):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    clocks = args.clock
    for direction, name, width in ports:
        span = f"[{width - 1}:0] " if width else ""
        if direction == "output":
            lines.append(f"  wire {span}{name};")
        else:
            value = "1'b1" if name in args.high else "0"
            lines.append(f"  reg {span}{name} = {value};")
    lines += [
        f"  reg [{cycles - 1}:0] captured [0:{len(chains) - 1}];",
        f"  reg [{len(chains) - 1}:0] shifted [0:{cycles - 1}];",
        f"  reg fired [0:{max(1, len(reset_nets)) - 1}];",
        "  reg watching = 1'b0;",
        "  integer cycle;",
        "  integer index;",
        "",
        f"  {args.top} dut (",
        ",\n".join(f"    .{name}({name})" for _, name, _ in ports),
        "  );",
        "",
    ]

    # clocks behind the first trail it, so that a lockup latch that is missing or open in the wrong phase loses a bit
    for clock in clocks[1:]:
        lines.append(f"  always @({clocks[0]}) {clock} <= #{args.lag:g} {clocks[0]};")
    lines.append("")

    lines.append("  initial begin")
    for cycle in range(cycles):
        word = "".join(str(streams[index][cycle]) for index in reversed(range(len(chains))))
        lines.append(f"    shifted[{cycle}] = {len(chains)}'b{word};")
    lines += ["  end", ""]

    for index, net in enumerate(reset_nets):
        lines.append(f"  always @({reference(net)}) if (watching && {reference(net)} !== 1'b1) fired[{index}] = 1'b1;")
    lines += [
        "",
        "  initial begin",
        f"    for (index = 0; index < {len(reset_nets)}; index = index + 1) fired[index] = 1'b0;",
        f"    #{5 * PERIOD:g};",
        "    watching = 1'b1;",
    ]
    for index, net in enumerate(reset_nets):
        lines.append(f"    if ({reference(net)} !== 1'b1) fired[{index}] = 1'b1;")

    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        bus, bit = port_bit(chain_ports[chain][0])
        lines.append(f"      {bus}[{bit}] = shifted[cycle][{index}];")
    lines.append(f"      #{PERIOD / 2 - 1:g};")
    for index, chain in enumerate(chains):
        bus, bit = port_bit(chain_ports[chain][1])
        lines.append(f"      captured[{index}][cycle] = {bus}[{bit}];")
    lines += [
        f"      #1 {clocks[0]} = 1'b1;",
        f"      #{PERIOD / 2:g} {clocks[0]} = 1'b0;",
        "    end",
        f"    #{PERIOD:g};",
        f"    for (index = 0; index < {len(chains)}; index = index + 1)",
        "      $display(\"stream %0d %b\", index, captured[index]);",
        f"    for (index = 0; index < {len(reset_nets)}; index = index + 1)",
        "      if (fired[index]) $display(\"reset %0d\", index);",
        f"    $display(\"shifted %0d\", {cycles});",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(args, files, log_path):
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.run)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.out,
                                    timeout=args.timeout)
        except FileNotFoundError:
            raise Failure(f"simulator not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation stopped after {args.timeout} s")
    text = open(log_path).read()
    if result.returncode != 0:
        raise Failure(f"simulator exited with {result.returncode}, see {log_path}")
    return text


def read_results(text, chain_count, cycles):
    captured = {}
    fired = set()
    finished = False
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "stream" and len(words[2]) == cycles:
            captured[int(words[1])] = words[2][::-1]
        elif len(words) == 2 and words[0] == "reset":
            fired.add(int(words[1]))
        elif len(words) == 2 and words[0] == "shifted":
            finished = int(words[1]) == cycles
    if not finished or len(captured) != chain_count:
        raise Failure("the simulation ended before its last cycle")
    return captured, fired


def compare(sent, received, delay):
    compared = 0
    wrong = 0
    for cycle in range(delay, len(received)):
        compared += 1
        if received[cycle] != str(sent[cycle - delay]):
            wrong += 1
    return compared, wrong


def measured_delay(sent, received, least):
    for delay in range(0, len(received) - least):
        if compare(sent, received, delay)[1] == 0:
            return delay
    return None


def run(args):
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    chains, chain_ports = read_chains(args.chains)
    ports, instances = read_netlist(args.netlist, args.top)
    kinds = read_models(args.models)

    extra_path = os.path.join(args.out, "extra_cells.v")
    write_extra_models(instances, kinds, args.liberty, args.macro_liberty, extra_path)

    # registers of each chain, as the netlist has them
    lengths = {}
    reset_nets = []
    reset_owners = defaultdict(set)
    for index, rows in chains.items():
        length = 0
        for instance, cell, _ in rows:
            if instance not in instances:
                raise Failure(f"chain {index}: {instance} is not in the netlist")
            netlist_cell, pins = instances[instance]
            if netlist_cell != cell:
                raise Failure(f"chain {index}: {instance} is a {netlist_cell} in the netlist, not a {cell}")
            kind = kinds.get(cell)
            if kind not in ("flop", "latch"):
                raise Failure(f"chain {index}: {instance} ({cell}) is no register")
            # a lockup latch passes its bit in the same cycle
            if kind == "flop":
                length += 1
            for pin in RESET_PINS:
                net = pins.get(pin)
                if net and not re.fullmatch(r"\d*'[bh][01]", net):
                    if net not in reset_owners:
                        reset_nets.append(net)
                    reset_owners[net].add(index)
        lengths[index] = length

    longest = max(lengths.values())
    cycles = 2 * longest + args.margin
    order = list(chains)
    streams = [pattern(chain, cycles) for chain in order]
    tb_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(tb_path, "w") as stream:
        stream.write(testbench(args, ports, order, chain_ports, reset_nets, cycles, streams))
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as stream:
        for path in (tb_path, os.path.abspath(args.models), extra_path, os.path.abspath(args.netlist)):
            stream.write(os.path.abspath(path) + "\n")

    text = simulate(args, os.path.abspath(files), os.path.join(args.out, "simulation.log"))
    captured, fired = read_results(text, len(order), cycles)

    # verdicts
    fired_chains = defaultdict(int)
    for net_index in fired:
        for chain in reset_owners[reset_nets[net_index]]:
            fired_chains[chain] += 1
    report = []
    passed = 0
    failed = 0
    for position, chain in enumerate(order):
        sent = streams[position]
        received = captured[position]
        compared, wrong = compare(sent, received, lengths[chain])
        scan_in, scan_out = chain_ports[chain]
        latches = len(chains[chain]) - lengths[chain]
        line = f"chain {chain}: {scan_in} -> {scan_out}, {lengths[chain]} registers"
        if latches:
            line += f" and {latches} lockup latch{'es' if latches > 1 else ''}"
        problems = []
        if wrong:
            delay = measured_delay(sent, received, 64)
            seen = f"delay {delay}" if delay is not None else "no delay fits"
            problems.append(f"{wrong} of {compared} bits wrong, {seen} where {lengths[chain]} was expected")
        if fired_chains[chain]:
            problems.append(f"{fired_chains[chain]} reset nets of its registers asserted or unknown")
        if problems:
            failed += 1
            report.append(f"{line}, FAILED: {'; '.join(problems)}")
        else:
            passed += 1
            report.append(f"{line}, passed: {compared} bits out at delay {lengths[chain]}")

    synchronizers = [f"{instance} (chain {index})" for index, rows in chains.items()
                     for instance, _, _ in rows if SYNCHRONIZER.search(instance)]
    if synchronizers:
        report.append(f"reset synchronizer stages shifted: {', '.join(synchronizers)}")
    report.append(f"reset nets: {len(reset_nets)} watched over {cycles} cycles, {len(fired)} asserted or unknown")
    report.append(f"run time {time.time() - started:.0f} s")
    report.append(f"{passed} passed, {failed} failed")
    print("\n".join(report))
    with open(os.path.join(args.out, "verdict.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="cell models without delays")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the clock gates")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--top", default="chiloe_fmx")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--lag", type=float, default=10.0, help="ns by which later clocks trail the first")
    parser.add_argument("--high", nargs="+", default=["scan_mode", "scan_en", "rst_line_n", "presetn"])
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.clock = args.clock or ["clk_line", "pclk"]
    args.out = os.path.abspath(args.out)
    # with no lag the later clocks would rise a delta behind the first and race its registers
    if not 0 < args.lag < PERIOD / 2:
        parser.error("the lag must lie between 0 and half the period")
    try:
        return run(args)
    except Failure as failure:
        print(f"scan shift simulation did not run: {failure}")
        print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
