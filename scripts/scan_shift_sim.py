#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py          Scan chain flush simulation on a netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CHAIN_COUNT = 8
BALANCE_LIMIT = 0.05
PERIOD_NS = 10


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    clocks = set()
    lockups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("# lockup\t"):
                fields = text.split("\t")
                if len(fields) != 5 or not fields[1].isdigit() or not fields[2].isdigit():
                    fail(f"{path}:{number}: unparsed line: {text}")
                lockups[(int(fields[1]), int(fields[2]))] = fields[3]
                continue
            if not text or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {text}")
            chain, order, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
            stages = chains.setdefault(chain, [])
            if order != len(stages):
                fail(f"{path}:{number}: chain {chain} order {order} out of sequence")
            stages.append((instance, clock))
            clocks.add(clock)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)} found, 0 to {CHAIN_COUNT - 1} expected")
    names = [name for stages in chains.values() for name, _ in stages]
    if len(names) != len(set(names)):
        fail(f"{path}: an instance stands in two places")
    return chains, clocks, lockups


def check_lockups(chains, lockups, cells):
    expected = {(k, order) for k in chains for order in range(1, len(chains[k]))
                if chains[k][order][1] != chains[k][order - 1][1]}
    if set(lockups) != expected:
        fail(f"lockup latches listed at {sorted(lockups)}, clock changes at {sorted(expected)}")
    for place, name in sorted(lockups.items()):
        if not re.match(r"DLL", cells.get(name, "")):
            fail(f"lockup {name} of chain {place[0]} is not a DLL latch in the netlist")
    return len(expected)


def check_balance(chains):
    lengths = [len(chains[k]) for k in range(CHAIN_COUNT)]
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest
    print(f"scan_shift_sim: chain lengths {' '.join(map(str, lengths))}, spread {100 * spread:.2f}%")
    if spread > BALANCE_LIMIT:
        fail(f"chains of {shortest} to {longest} stages exceed the {100 * BALANCE_LIMIT:.0f}% balance limit")
    return lengths


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+" + IDENTIFIER + r"\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"{path}: module {top} not found")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
                             + IDENTIFIER + r"\s*;", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(1), match.group(5), width))
    if not ports:
        fail(f"{path}: no port declarations in {top}")

    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell not in KEYWORDS:
            cells[name[1:] if name.startswith("\\") else name] = cell

    # Cell types of every module, less the modules that the file defines
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    cell_types = {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS - modules
    return ports, cells, cell_types


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def build_models(cell_types, work, clock_gate_model, macro_models):
    with open(clock_gate_model) as handle:
        gate_text = handle.read()
    gate_name = re.search(r"module\s+(\w+)", gate_text).group(1)
    macro_names = {}
    for path in macro_models:
        with open(path) as handle:
            macro_names[re.search(r"module\s+(\w+)", handle.read()).group(1)] = path

    kit_cells = sorted(cell for cell in cell_types if "_ASAP7_75t_" in cell)
    other = sorted(set(cell_types) - set(kit_cells) - set(macro_names))
    if other:
        fail(f"no model for cells {' '.join(other)}")

    flavours = sorted({cell.rsplit("_", 1)[1] for cell in kit_cells})
    libraries = []
    for flavour in flavours:
        if flavour not in VT_FLAVOURS:
            fail(f"cell flavour {flavour} is not in the kit")
        for group in LIBERTY_GROUPS:
            names = [name for name in os.listdir(LIBERTY_DIR)
                     if name.startswith(f"asap7sc7p5t_{group}_{VT_FLAVOURS[flavour]}_TT_nldm_2")]
            if len(names) != 1:
                fail(f"Liberty for {group} {VT_FLAVOURS[flavour]} TT not found in {LIBERTY_DIR}")
            libraries.append(os.path.join(LIBERTY_DIR, names[0]))

    models = os.path.join(work, "cell_models.v")
    script = os.path.join(work, "cell_models.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}\n")
        handle.write(f"write_verilog -noattr {models}.liberty\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not build the cell models:\n{result.stderr[-2000:]}")

    with open(f"{models}.liberty") as handle:
        liberty_text = handle.read()
    modelled = {match.group(1): match.group(0) for match in
                re.finditer(r"^module\s+(\w+)\b.*?^endmodule\n", liberty_text, re.M | re.S)}
    with open(models, "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py from the kit's Liberty\n")
        for cell in kit_cells:
            if cell.startswith("ICG"):
                handle.write(re.sub(r"\b" + gate_name + r"\b", cell, gate_text) + "\n")
            elif cell in modelled:
                handle.write(modelled[cell] + "\n")
            elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                handle.write(f"module {cell};\nendmodule\n\n")
            else:
                fail(f"cell {cell} has no Liberty function")
    return [models] + [macro_names[name] for name in sorted(set(cell_types) & set(macro_names))]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def escaped(name):
    return "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name


def write_testbench(path, top, ports, chains, clocks, lengths, cycles, seed):
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    port_names = {name for _, name, _ in ports}
    for clock in clocks:
        if clock not in port_names:
            fail(f"clock {clock} of the chain file is not a port of {top}")
    for name in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in port_names:
            fail(f"{top} has no port {name}")

    lines = ["// Generated by scripts/scan_shift_sim.py",
             "`timescale 1ns/1ps",
             "module scan_shift_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    {'reg ' if direction == 'input' else 'wire'} {vector}{escaped(name)};")
    lines.append("")
    for k in range(CHAIN_COUNT):
        bits = "".join(str(bit) for bit in reversed(patterns[k]))
        lines.append(f"    reg [{cycles - 1}:0] pattern_{k} = {cycles}'b{bits};")
    lines += ["    integer edge_count;", "    integer errors;", "    integer checked;", ""]

    connections = ",\n".join(f"        .{escaped(name)}({escaped(name)})" for _, name, _ in ports)
    lines += [f"    {top} dut (", connections, "    );", ""]

    # Inputs held for shift
    lines.append("    initial begin")
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name == "scan_in":
            lines += [f"        scan_in[{k}] = pattern_{k}[0];" for k in range(CHAIN_COUNT)]
            continue
        value = "1'b0"
        if name in ("scan_en", "scan_mode") or name.endswith("_n") or name.endswith("presetn"):
            value = "1'b1"
        lines.append(f"        {escaped(name)} = {value if width == 1 else str(width) + chr(39) + 'd0'};")
    lines += ["        edge_count = 0;", "        errors = 0;", "        checked = 0;", "    end", ""]

    # Both clocks in phase, rising first at one period
    clock_list = sorted(clocks)
    half = PERIOD_NS / 2
    lines += ["    initial begin", f"        #{half};", "        forever begin", f"            #{half};"]
    lines += [f"            {escaped(clock)} = 1'b1;" for clock in clock_list]
    lines.append(f"            #{half};")
    lines += [f"            {escaped(clock)} = 1'b0;" for clock in clock_list]
    lines += ["        end", "    end", ""]

    # Chain inputs change at the falling edge, outputs are sampled at the rising edge
    lines.append(f"    always @(negedge {escaped(clock_list[0])}) begin")
    for k in range(CHAIN_COUNT):
        lines.append(f"        scan_in[{k}] = pattern_{k}[edge_count];")
    lines += ["    end", ""]

    lines.append(f"    always @(posedge {escaped(clock_list[0])}) begin")
    for k in range(CHAIN_COUNT):
        length = lengths[k]
        lines += [f"        if (edge_count >= {length}) begin",
                  "            checked = checked + 1;",
                  f"            if (scan_out[{k}] !== (pattern_{k}[edge_count - {length}] ^ 1'b{length % 2})) begin",
                  "                errors = errors + 1;",
                  "                if (errors <= 20)",
                  f"                    $display(\"MISMATCH chain {k} cycle %0d scan_out %b\", edge_count, scan_out[{k}]);",
                  "            end",
                  "        end"]
    lines += ["        edge_count = edge_count + 1;", "    end", ""]

    # Stage contents once every pattern bit has entered
    lines += ["    task check_stages;", "        begin"]
    last = cycles - 1
    for k in range(CHAIN_COUNT):
        for order, (instance, _) in enumerate(chains[k]):
            expected = patterns[k][last - order] ^ ((order + 1) % 2)
            lines.append(f"            if (dut.{escaped(instance)}.QN !== 1'b{expected}) begin"
                         f" errors = errors + 1; if (errors <= 20)"
                         f" $display(\"MISMATCH chain {k} stage {order} {instance}\"); end")
    lines += ["        end", "    endtask", ""]

    lines += ["    initial begin",
              f"        wait (edge_count == {cycles});",
              f"        #{PERIOD_NS / 4};",
              "        check_stages;",
              "        $display(\"SHIFT CHECKED %0d outputs\", checked);",
              "        if (errors == 0)",
              "            $display(\"SHIFT PASS\");",
              "        else",
              "            $display(\"SHIFT FAIL %0d mismatches\", errors);",
              "        $finish;",
              "    end", "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(simulator, work, sources, timeout):
    log = os.path.join(work, "simulation.log")
    if simulator == "icarus":
        image = os.path.join(work, "scan_shift_tb.vvp")
        commands = [["iverilog", "-g2005", "-o", image, "-s", "scan_shift_tb"] + sources,
                    ["vvp", "-n", image]]
    else:
        build = os.path.join(work, "verilator")
        commands = [["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir", build,
                     "-o", "scan_shift_tb"] + sources,
                    [os.path.join(build, "scan_shift_tb")]]
    output = ""
    with open(log, "w") as handle:
        for command in commands:
            handle.write("$ " + " ".join(command) + "\n")
            handle.flush()
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=timeout)
            except subprocess.TimeoutExpired:
                fail(f"{command[0]} timed out after {timeout} s, see {log}")
            handle.write(result.stdout)
            output = result.stdout
            if result.returncode != 0:
                fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return output, log


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="ferrara_cce")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--clock-gate-model", default=os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_L.v"))
    parser.add_argument("--macro-model", action="append",
                        default=[os.path.join(ROOT, "tb", "models", "fakeram_256x128.v")])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    try:
        os.makedirs(args.work, exist_ok=True)
        chains, clocks, lockups = read_chains(args.chains)
        lengths = check_balance(chains)
        ports, cells, cell_types = read_netlist(args.netlist, args.top)

        # Every flip-flop of the netlist is a scan cell and stands in a chain
        flops = {name for name, cell in cells.items() if re.match(r"(SDF|DFF)", cell)}
        plain = sorted(name for name in flops if cells[name].startswith("DFF"))
        if plain:
            fail(f"{len(plain)} flip-flops without scan, first {plain[0]}")
        listed = {name for k in chains for name, _ in chains[k]}
        missing = sorted(flops - listed)
        unknown = sorted(listed - flops)
        if missing:
            fail(f"{len(missing)} scan flip-flops in no chain, first {missing[0]}")
        if unknown:
            fail(f"{len(unknown)} chain stages are not scan flip-flops of the netlist, first {unknown[0]}")
        latches = sorted(name for name, cell in cells.items() if re.match(r"D[HL]L", cell))
        crossings = check_lockups(chains, lockups, cells)
        print(f"scan_shift_sim: {len(flops)} scan flip-flops, {len(latches)} latches, "
              f"{crossings} clock changes with lockup latches, clocks {' '.join(sorted(clocks))}")

        sources = build_models(cell_types, args.work, args.clock_gate_model, args.macro_model)
        cycles = 2 * max(lengths) + 16
        bench = os.path.join(args.work, "scan_shift_tb.v")
        write_testbench(bench, args.top, ports, chains, clocks, lengths, cycles, args.seed)
        output, log = simulate(args.simulator, args.work, [bench, args.netlist] + sources, args.timeout)

        for line in output.splitlines():
            if line.startswith("MISMATCH") or line.startswith("SHIFT CHECKED"):
                print("scan_shift_sim: " + line)
        if "SHIFT PASS" in output.splitlines():
            print(f"scan_shift_sim: PASS {CHAIN_COUNT} chains, {sum(lengths)} stages, {cycles} shift cycles "
                  f"at {PERIOD_NS} ns ({args.simulator}, {time.time() - started:.0f} s)")
            return 0
        verdict = [line for line in output.splitlines() if line.startswith("SHIFT FAIL")]
        fail(verdict[0][len("SHIFT FAIL "):] + " at scan_out and in the stages" if verdict
             else f"the simulation gave no verdict, see {log}")
    except (CheckError, OSError) as error:
        print(f"scan_shift_sim: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
