#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched mip_lane netlist."""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHAINS = 9
WINDOW = 64
SCAN_FLOP_DATA = "SI"


class CheckError(Exception):
    pass


# Liberty cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        parse_cells(text, cells)
    return cells


def parse_cells(text, cells):
    stack = []
    cell = None
    for line in text.splitlines():
        line = line.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "ff": None, "latch": None, "statetable": False}
                cells[name] = cell
            elif cell is not None and kind == "pin" and stack[-2][0] == "cell":
                cell["pins"][name] = {}
            elif cell is not None and kind in ("ff", "latch") and stack[-2][0] == "cell":
                cell[kind] = {"names": [part.strip() for part in name.split(",")]}
            elif cell is not None and kind == "statetable":
                cell["statetable"] = True
            if line.endswith("}"):
                stack.pop()
            continue
        if line.startswith("}"):
            if stack:
                kind, _ = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute or cell is None or len(stack) < 3:
            continue
        key, value = attribute.group(1), attribute.group(2).strip()
        kind, name = stack[-1]
        if kind == "pin" and stack[-2][0] == "cell" and key in ("direction", "function"):
            cell["pins"][name][key] = value
        elif kind in ("ff", "latch") and stack[-2][0] == "cell":
            cell[kind][key] = value


def verilog_expression(function, cell_name):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
        raise CheckError(f"{cell_name}: function '{function}' has an operator this script does not translate")
    return expression


def cell_model(name, cell):
    pins = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    # The kit's clock gates are statetables: the enable is latched while
    # CLK is low and gates the clock while it is high. The model leaves ENA
    # out, because the functional enables are an OR of flops that random
    # scan data almost always sets, and a gate whose SE misses scan_en would
    # then still shift.
    if cell["statetable"]:
        if not name.startswith("ICG"):
            raise CheckError(f"{name}: statetable cell without a model")
        lines += [
            "  reg enable_latched;",
            "  always @(CLK or SE)",
            "    if (!CLK)",
            "      enable_latched <= SE;",
            "  assign GCLK = CLK & enable_latched;",
            "endmodule",
        ]
        return "\n".join(lines)

    for kind in ("ff", "latch"):
        state = cell[kind]
        if state is None:
            continue
        true_name, inverse_name = state["names"]
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverse_name} = ~{true_name};")
        clear = verilog_expression(state["clear"], name) if "clear" in state else "1'b0"
        preset = verilog_expression(state["preset"], name) if "preset" in state else "1'b0"
        lines.append(f"  wire clear_state = {clear};")
        lines.append(f"  wire preset_state = {preset};")
        if kind == "ff":
            lines.append(f"  wire clock_event = {verilog_expression(state['clocked_on'], name)};")
            lines.append("  always @(posedge clock_event or posedge clear_state or posedge preset_state)")
            lines.append(f"    if (clear_state) {true_name} <= 1'b0;")
            lines.append(f"    else if (preset_state) {true_name} <= 1'b1;")
            lines.append(f"    else {true_name} <= {verilog_expression(state['next_state'], name)};")
        else:
            enable = verilog_expression(state["enable"], name)
            data = verilog_expression(state["data_in"], name)
            lines.append("  always @*")
            lines.append(f"    if (clear_state) {true_name} <= 1'b0;")
            lines.append(f"    else if (preset_state) {true_name} <= 1'b1;")
            lines.append(f"    else if ({enable}) {true_name} <= {data};")

    for pin in pins:
        attributes = cell["pins"][pin]
        if attributes["direction"] != "output":
            continue
        if "function" not in attributes:
            raise CheckError(f"{name}: output {pin} has no function")
        function = attributes["function"]
        value = {"0": "1'b0", "1": "1'b1"}.get(function) or verilog_expression(function, name)
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


# netlist

def read_netlist(path, top, cells, macros):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise CheckError(f"module {top} not found in {path}")
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise CheckError(f"{path} holds more than one module, and this check expects a flat netlist")

    instances = {}
    aliases = []
    ports = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, flags=re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if re.match(r"(wire|reg|tri)\b", statement):
            continue
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assignment:
            aliases.append((normal(assignment.group(1)), normal(assignment.group(2))))
            continue
        if statement.startswith("("):
            continue
        instance = re.match(token + r"\s+" + token + r"\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise CheckError(f"unparsed netlist statement: {statement[:120]}")
        master, name, body = instance.group(1), normal(instance.group(2)), instance.group(3)
        if master not in cells and master not in macros:
            raise CheckError(f"instance {name} of {master}, which no Liberty file or SRAM model describes")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net:
                connections[pin] = normal(net)
        instances[name] = (master, connections)
    return instances, aliases, ports


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+", "", net)


def build_nets(instances, aliases, cells):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    loads = {}
    drivers = {}
    for name, (master, connections) in instances.items():
        pins = cells[master]["pins"] if master in cells else {}
        for pin, net in connections.items():
            root = find(net)
            direction = pins.get(pin, {}).get("direction", "input" if pin != "rd_out" else "output")
            if direction == "output":
                drivers.setdefault(root, []).append((name, pin))
            else:
                loads.setdefault(root, []).append((name, pin))
    return find, loads, drivers


def follower(cell, pin):
    """Inversion of a one-input, one-output cell seen from its input, else None."""
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    outputs = [p for p, a in cell["pins"].items() if a.get("direction") == "output"]
    if cell["ff"] or cell["latch"] or cell["statetable"] or inputs != [pin] or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
    if function in (pin, f"({pin})"):
        return outputs[0], 0
    if function in (f"!{pin}", f"(!{pin})", f"!({pin})"):
        return outputs[0], 1
    return None


def trace_chain(index, find, loads, drivers, instances, cells):
    scan_out = find(f"scan_out[{index}]")
    net = find(f"scan_in[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        # nets reached through buffers and inverters, with their inversion
        frontier = [(net, 0)]
        reached = []
        while frontier:
            current, parity = frontier.pop()
            driven = drivers.get(current, [])
            if len(driven) > 1 or (driven and current == find(f"scan_in[{index}]")):
                names = ", ".join(f"{name}/{pin}" for name, pin in driven)
                raise CheckError(f"chain {index}: net {current} has more than one driver ({names})")
            if current == scan_out:
                reached.append(("port", None, parity))
            for load, pin in loads.get(current, []):
                master, connections = instances[load]
                cell = cells.get(master)
                if cell is None:
                    continue
                if cell["ff"] and pin == SCAN_FLOP_DATA:
                    reached.append(("flop", load, parity))
                    continue
                step = follower(cell, pin)
                if step and step[0] in connections:
                    frontier.append((find(connections[step[0]]), parity ^ step[1]))
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(item[1] or f"scan_out[{index}]" for item in reached) or "nothing"
            raise CheckError(f"chain {index} after {where} reaches {found}, expected exactly one scan input or scan_out[{index}]")
        kind, flop, parity = reached[0]
        inversions ^= parity
        if kind == "port":
            return flops, inversions
        if flop in seen:
            raise CheckError(f"chain {index} loops at {flop}")
        seen.add(flop)
        flops.append(flop)
        master, connections = instances[flop]
        outputs = [p for p in ("QN", "Q") if p in connections and cells[master]["pins"].get(p, {}).get("direction") == "output"]
        if not outputs:
            raise CheckError(f"chain {index}: {flop} has no connected output")
        inversions ^= 1 if outputs[0] == "QN" else 0
        net = find(connections[outputs[0]])


# simulation

def testbench(top, ports, cycles):
    widths = {}
    for port, direction in ports.items():
        base = port.split("[")[0]
        bit = int(port.split("[")[1][:-1]) if "[" in port else -1
        high = widths.get(base, (direction, -1))[1]
        widths[base] = (direction, max(high, bit))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for base, (direction, high) in sorted(widths.items()):
        vector = f"[{high}:0] " if high >= 0 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{base};")
        connections.append(f".{base}({base})")
    lines += [
        f"  {top} dut ({', '.join(connections)});",
        "  integer cycle;",
        "  integer seed = 1;",
        "  integer dump;",
        "  always #5 core_clk = ~core_clk;",
        "  always #5 cfg_clk = ~cfg_clk;",
        "  initial begin",
    ]
    for base, (direction, high) in sorted(widths.items()):
        if direction == "input" and base not in ("core_clk", "cfg_clk"):
            lines.append(f"    {base} = 0;")
    lines += [
        "    core_clk = 0;",
        "    cfg_clk = 0;",
        "    core_rst_n = 1;",
        "    cfg_rst_n = 1;",
        "    scan_en = 1;",
        "    dump = $fopen(\"shift.txt\", \"w\");",
        "    scan_in = $random(seed);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        "      $fdisplay(dump, \"%0d %b %b\", cycle, scan_in, scan_out);",
        "      scan_in = $random(seed);",
        "    end",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines)


def compare_plan(path, members):
    planned = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "chain" not in header or "instance" not in header:
            raise CheckError(f"{path} has no chain and instance columns")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[header.index("chain")].isdigit():
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
            row = dict(zip(header, fields))
            # The database escapes brackets in names that the netlist writes plainly.
            planned.setdefault(int(row["chain"]), set()).add(row["instance"].replace("\\", ""))
    if sorted(planned) != list(range(CHAINS)):
        raise CheckError(f"{path} plans chains {sorted(planned)}, expected 0 to {CHAINS - 1}")
    for index in range(CHAINS):
        absent = sorted(planned[index] - members[index])
        foreign = sorted(members[index] - planned[index])
        if absent or foreign:
            raise CheckError(f"chain {index} differs from {os.path.basename(path)}: {len(absent)} planned flops absent "
                             f"({', '.join(absent[:2]) or 'none'}), {len(foreign)} unplanned "
                             f"({', '.join(foreign[:2]) or 'none'})")
    print(f"scan_shift: every chain holds exactly the flops of {os.path.basename(path)}")


# Compilation and simulation share one time budget, and running out of it
# fails the check.
def run_tool(command, work, log_path, deadline, budget):
    remaining = deadline - time.monotonic()
    try:
        if remaining <= 0:
            raise subprocess.TimeoutExpired(command, budget)
        with open(log_path, "w") as log:
            return subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=remaining).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past the budget of {budget} s, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.path.join(ROOT, "build/views/mip_lane.v"))
    parser.add_argument("--top", default="mip_lane")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks-dev/scan_shift"))
    parser.add_argument("--plan", help="chain plan (chain_plan.tsv) that every chain must hold exactly")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compilation and simulation together")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except CheckError as error:
        print(f"scan_shift: {error}")
        print("scan_shift: FAIL")
        return 1
    return 0


def run(arguments):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if not os.path.isfile(arguments.netlist):
        raise CheckError(f"no netlist {arguments.netlist}")
    if arguments.plan and not os.path.isfile(arguments.plan):
        raise CheckError(f"no chain plan {arguments.plan}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms", "asap7")

    # cell and SRAM models
    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    liberty = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        # RVT: the ECO's hold swaps
        for vt in ("LVT", "SLVT", "RVT"):
            liberty += glob.glob(os.path.join(kit, f"lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
    if len(liberty) != 15:
        raise CheckError(f"expected 15 LVT, SLVT and RVT Liberty files, found {len(liberty)}")
    cells = read_liberty(liberty)

    sram_models = []
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        with open(os.path.join(kit, "verilog", f"{macro}.v")) as handle:
            text = handle.read()
        # The kit's model ORs a write into the old word, and its specify
        # block holds only placeholders that Icarus rejects.
        fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
        fixed = re.sub(r"\bspecify\b.*?\bendspecify\b", "", fixed, flags=re.S)
        if fixed.count("mem[addr_in] <= wd_in;") != 1:
            raise CheckError(f"write of the kit's {macro} model not recognised")
        path = os.path.join(work, f"{macro}.v")
        with open(path, "w") as handle:
            handle.write(fixed)
        sram_models.append(path)
    for macro in ("fakeram7_128x64", "fakeram7_64x256"):
        sram_models.append(os.path.join(ROOT, "sim", f"{macro}.sv"))
    macros = {os.path.basename(path).split(".")[0] for path in sram_models}

    instances, aliases, ports = read_netlist(arguments.netlist, arguments.top, cells, macros)
    for port in [f"scan_in[{index}]" for index in range(CHAINS)] + [f"scan_out[{index}]" for index in range(CHAINS)]:
        if port not in ports:
            raise CheckError(f"netlist has no port {port}")
    find, loads, drivers = build_nets(instances, aliases, cells)

    # chains traced through the netlist
    chains = []
    members = []
    for index in range(CHAINS):
        flops, inversions = trace_chain(index, find, loads, drivers, instances, cells)
        if not flops:
            raise CheckError(f"chain {index} holds no flop")
        chains.append((len(flops), inversions))
        members.append(set(flops))

    # A chain can be stitched past a flop and still shift cleanly, so every
    # flop of the netlist must be found on a chain.
    flops = {name for name, (master, _) in instances.items() if master in cells and cells[master]["ff"]}
    stitched = set().union(*members)
    missing = sorted(flops - stitched)
    print(f"scan_shift: {len(stitched)} of {len(flops)} flops on a chain")
    if missing:
        raise CheckError(f"{len(missing)} flops on no chain, such as {', '.join(missing[:3])}")
    if arguments.plan:
        compare_plan(arguments.plan, members)
    used = {master for master, _ in instances.values()}
    with open(os.path.join(work, "cells.v"), "w") as handle:
        for master in sorted(used - macros):
            handle.write(cell_model(master, cells[master]) + "\n\n")
    longest = max(length for length, _ in chains)
    cycles = longest + WINDOW + 1
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(testbench(arguments.top, ports, cycles) + "\n")

    # compile and run
    deadline = time.monotonic() + arguments.timeout
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v", "cells.v",
               *sram_models, os.path.abspath(arguments.netlist)]
    if run_tool(command, work, compile_log, deadline, arguments.timeout):
        raise CheckError(f"Icarus cannot compile the netlist, see {compile_log}")
    started = time.monotonic()
    status = run_tool(["vvp", "-n", "shift.vvp"], work, os.path.join(work, "sim.log"), deadline, arguments.timeout)
    if status:
        raise CheckError(f"simulation ended with status {status}, see {work}/sim.log")
    print(f"scan_shift: simulation took {time.monotonic() - started:.0f} s")

    inputs, outputs = [], []
    with open(os.path.join(work, "shift.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != len(inputs) \
                    or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                raise CheckError(f"unparsed simulation line: {line.strip()}")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    if len(inputs) != cycles:
        raise CheckError(f"simulation gave {len(inputs)} cycles, expected {cycles}")

    # Bit b enters at one clock edge and is seen at scan_out after L edges,
    # so in the dump it stands L - 1 lines further down.
    failed = False
    window = range(cycles - WINDOW, cycles)
    for index, (length, inversions) in enumerate(chains):
        seen = [outputs[cycle][index] for cycle in window]
        unknown = sum(bit not in "01" for bit in seen)
        measured = None
        for lag in range(0, cycles - WINDOW + 1):
            for parity in (0, 1):
                expected = [str(int(inputs[cycle - lag][index]) ^ parity) if inputs[cycle - lag][index] in "01" else "x"
                            for cycle in window]
                if expected == seen:
                    measured = (lag + 1, parity)
                    break
            if measured:
                break
        good = unknown == 0 and measured == (length, inversions)
        failed |= not good
        shown = f"{measured[0]} cycles, inverted {measured[1]}" if measured else "no match"
        print(f"scan_shift: chain {index}: {length} flops traced, inverted {inversions}, "
              f"shifted out after {shown}, {unknown} of {WINDOW} bits X {'ok' if good else 'MISS'}")
    print(f"scan_shift: {CHAINS} chains, {sum(length for length, _ in chains)} flops, {cycles} shift cycles at 10 ns")
    if failed:
        raise CheckError("a chain does not shift as traced")
    print("scan_shift: PASS")


if __name__ == "__main__":
    sys.exit(main())
