#!/usr/bin/env python3
"""Load rates of register groups and access rates of SRAM ports in RTL simulations of the testbench."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

RUNS = ["+test=workload +seed=1", "+test=errors +seed=2", "+test=skew +seed=3"]
PASS_LINE = "BENCH PASS"
SIGNALS = ("MEN", "WEN", "REN")


class Failure(Exception):
    pass


def read_groups(path):
    registers = []
    macros = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}") from None
    with handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock_hz":
                continue
            if fields[0] == "register" and len(fields) == 4:
                members = []
                for item in fields[3].split():
                    member, _, bits = item.rpartition(":")
                    if not member or not bits.isdigit():
                        raise Failure(f"{path}:{number}: cannot read member {item!r}")
                    members.append((member, int(bits)))
                if not members or int(fields[2]) != sum(bits for _, bits in members):
                    raise Failure(f"{path}:{number}: the members of {fields[1]} do not add up to {fields[2]} flops")
                registers.append((fields[1], members))
            elif fields[0] == "sram" and len(fields) == 4 and fields[3]:
                macros.append((fields[1], fields[2], fields[3].split()))
            else:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
    if not registers or not macros:
        raise Failure(f"{path}: no register groups or no SRAM macros")
    return registers, macros


def read_bench(path, wanted):
    try:
        with open(path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        root = os.path.dirname(os.path.abspath(path))
        files = [os.path.join(root, name) for name in design["files"] + bench["files"]]
        top, design_top, listed = bench["top"], design["top"], bench["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: cannot read the bench: {error}") from None
    for entry in wanted:
        if entry not in listed:
            raise Failure(f"{path}: the bench has no run {entry!r}")
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise Failure(f"missing sources {' '.join(missing)}")

    # the instance of the design in the bench's top
    pattern = re.compile(rf"^\s*{design_top}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    for name in files[len(design["files"]):]:
        with open(name) as handle:
            found = pattern.search(handle.read())
        if found:
            return files, top, f"{top}.{found.group(1)}"
    raise Failure(f"no instance of {design_top} in the bench files")


def probe_source(registers, macros, dut, dump):
    lines = ["module power_probe;", f"  wire clock = {dut}.clk_line;"]
    for index, (_, members) in enumerate(registers):
        for part, (member, _) in enumerate(members):
            path = f"{dut}.{member}"
            lines.append(f"  wire [$bits({path})-1:0] group_{index}_{part} = {path};")
    for index, (instance, _, ports) in enumerate(macros):
        for port in ports:
            for signal in SIGNALS:
                lines.append(f"  wire sram_{index}_{port}_{signal} = {dut}.{instance}.{port}_{signal};")
    lines += ["  initial begin", f'    $dumpfile("{dump}");', "    $dumpvars(1, power_probe);", "  end",
              "endmodule", "", f"bind {dut.split('.')[0]} power_probe u_power_probe();", ""]
    return "\n".join(lines)


def command_line(template, files_list, top, plusargs):
    command = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            command.extend(plusargs)
        else:
            command.append(word.replace("{files}", files_list).replace("{top}", top))
    return command


def simulate(template, files, top, registers, macros, dut, entry, folder):
    os.makedirs(folder, exist_ok=True)
    dump = os.path.join(folder, "probe.vcd")
    probe = os.path.join(folder, "power_probe.sv")
    with open(probe, "w") as handle:
        handle.write(probe_source(registers, macros, dut, dump))
    files_list = os.path.join(folder, "files.f")
    with open(files_list, "w") as handle:
        handle.write("\n".join(files + [probe]) + "\n")
    if os.path.exists(dump):
        os.remove(dump)
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.run(command_line(template, files_list, top, entry.split()), cwd=folder,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    lines = text.splitlines()
    if status != 0 or PASS_LINE not in lines:
        tail = "\n".join(lines[-15:])
        raise Failure(f"{entry}: the simulation failed (exit {status}), see {log}\n{tail}")
    return dump


# register groups whose RTL is wider than the layout's flops; their load counts every RTL bit
WIDER = set()


def read_dump(path, registers, macros):
    """Cycles, cycles with a load per group, and per SRAM port the edges with an access, a write and a read."""
    owner = {}
    clock = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$var"]:
                name = words[4]
                if name == "clock":
                    clock = words[3]
                elif name.startswith("group_"):
                    _, index, part = name.split("_")
                    member, bits = registers[int(index)][1][int(part)]
                    # synthesis drops bits that are constant or never read, so the RTL may be wider, never narrower
                    if int(words[2]) < bits:
                        raise Failure(f"{path}: {member} has {words[2]} bits in the RTL and {bits} flops in the layout")
                    if int(words[2]) > bits:
                        WIDER.add(member)
                    owner[words[3]] = ("group", int(index))
                elif name.startswith("sram_"):
                    _, index, port, signal = name.split("_")
                    owner[words[3]] = ("sram", (int(index), port, signal))
            elif words[:1] == ["$enddefinitions"]:
                break
        if clock is None:
            raise Failure(f"{path}: no clock in the dump")
        found_groups = {index for kind, index in owner.values() if kind == "group"}
        if found_groups != set(range(len(registers))):
            raise Failure(f"{path}: the dump misses register groups")

        value = {}
        edges = 0
        loads = [set() for _ in registers]
        accesses = defaultdict(lambda: [0, 0, 0])
        ports = [(index, port) for index, (_, _, names) in enumerate(macros) for port in names]
        block = []
        started = False

        def settle(block):
            nonlocal edges
            rising = any(code == clock and bit == "1" for bit, code in block) and value.get(clock) == "0"
            if rising:
                edges += 1
                for index, port in ports:
                    men = value.get(("sram", (index, port, "MEN"))) == "1"
                    if men:
                        counts = accesses[(index, port)]
                        counts[0] += 1
                        counts[1] += value.get(("sram", (index, port, "WEN"))) == "1"
                        counts[2] += value.get(("sram", (index, port, "REN"))) == "1"
            for bit, code in block:
                if code == clock:
                    value[clock] = bit
                    continue
                kind = owner.get(code)
                if kind is None:
                    continue
                if kind[0] == "group":
                    before = value.get(code)
                    if started and before is not None and before != bit and "x" not in before:
                        loads[kind[1]].add(edges)
                    value[code] = bit
                else:
                    value[kind] = bit

        for line in handle:
            if line.startswith("#"):
                settle(block)
                block = []
                continue
            if line.startswith("$"):
                if line.startswith("$end"):
                    settle(block)
                    block = []
                    started = True
                continue
            if line[0] in "bBrR":
                bits, code = line[1:].split()
                block.append((bits.lower(), code))
            elif line.strip():
                block.append((line[0].lower(), line[1:].strip()))
        settle(block)
    if not edges:
        raise Failure(f"{path}: no rising edge of clk_line")
    return edges, [len(cycles) for cycles in loads], accesses


def list_table(title, headings, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headings] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the sources simulated")
    parser.add_argument("--groups", required=True, help="register groups and SRAM ports, as power_record.py writes them")
    parser.add_argument("--run", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--bench-run", action="append", help="plusargs of one bench run (default: workload, errors, skew)")
    parser.add_argument("--out", required=True, help="folder of the simulations and dumps")
    parser.add_argument("--tables", help="tables to write (default: standard output)")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    entries = args.bench_run or RUNS
    try:
        registers, macros = read_groups(args.groups)
        files, top, dut = read_bench(args.design, entries)
        folders = {entry: os.path.join(os.path.abspath(args.out), re.search(r"\+test=(\w+)", entry).group(1))
                   for entry in entries}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {entry: pool.submit(simulate, args.run, files, top, registers, macros, dut, entry, folders[entry])
                    for entry in entries}
            dumps = {entry: job.result() for entry, job in jobs.items()}
        results = {entry: read_dump(dumps[entry], registers, macros) for entry in entries}
    except Failure as failure:
        sys.exit(f"register_activity: {failure}")

    names = [re.search(r"\+test=(\w+)", entry).group(1) for entry in entries]
    text = [list_table("Bench runs", ["run", "plusargs", "clk_line cycles"],
                       [[name, f"``{entry}``", f"{results[entry][0]:,}"] for name, entry in zip(names, entries)],
                       [14, 40, 16])]
    rows = []
    for index, (group, members) in enumerate(registers):
        flops = sum(bits for _, bits in members)
        rows.append([f"``{group}``", str(flops)]
                    + [f"{results[entry][1][index] / results[entry][0]:.3f}" for entry in entries])
    text.append(list_table("Share of cycles in which a register group loads a new value", ["group", "flops"] + names,
                           rows, [44, 8] + [12] * len(names)))
    if WIDER:
        text.append("Wider in the RTL than in the layout, where synthesis dropped constant or unread bits, so that a"
                    " load counts a change in any RTL bit: " + ", ".join(f"``{name}``" for name in sorted(WIDER)) + ".\n")
    rows = []
    for index, (instance, master, ports) in enumerate(macros):
        for port in ports:
            cells = []
            for entry in entries:
                edges, _, accesses = results[entry]
                counts = accesses[(index, port)]
                cells.append(f"{counts[0] / edges:.3f} ({counts[1] / edges:.3f} w, {counts[2] / edges:.3f} r)")
            rows.append([f"``{instance}``", port] + cells)
    text.append(list_table("SRAM accesses a cycle (writes and reads)", ["instance", "port"] + names,
                           rows, [34, 6] + [20] * len(names)))
    output = "\n".join(text)
    if args.tables:
        with open(args.tables, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
