#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = os.path.join(PDK, "sg13g2_sram", "lib", "{}_typ_1p20V_25C.lib")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v")
TOOLS = ["openroad", "yosys", "verilator", "make", "c++"]

# Hold ports during the shift
HELD_HIGH = ["rst_n", "ring_rst_n", "scan_en", "scan_mode"]
CLOCKS = ["clk", "ring_clk"]


def fail(message):
    print(f"FAIL  {message}", flush=True)
    print("SCAN SHIFT SIMULATION FAILED", flush=True)
    sys.exit(1)


def step(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        with open(log) as stream:
            print("".join(stream.readlines()[-30:]), end="")
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def read_chains(path):
    """Chains written by the stitching stage: design name, own chains, pass-throughs."""
    if not os.path.exists(path):
        fail(f"chain report {path} is missing")
    design = None
    chains = {}
    throughs = {}
    current = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "chain":
                current = {"in": fields[1], "out": fields[2], "clock": fields[3], "length": int(fields[4]),
                           "flops": []}
                chains[fields[1]] = current
            elif fields[0] == "through":
                throughs[fields[1]] = {"out": fields[2], "instance": fields[3], "module": fields[4],
                                       "in": fields[5], "inner_out": fields[6]}
            elif line.startswith("  ") and current is not None:
                current["flops"].append(fields[0])
    if design is None:
        fail(f"{path} names no design")
    return design, chains, throughs


def verilog_name(name):
    """Write a database name as a Verilog identifier."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        return plain
    return "\\" + plain + " "


def swap_links(text, chain):
    """Swap the scan inputs of two neighbouring flops in the middle of a chain."""
    middle = len(chain["flops"]) // 2
    names = chain["flops"][middle:middle + 2]
    spans = []
    for name in names:
        match = re.search(r"\n\s*sg13g2_sdf\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            fail(f"flop {name} not found in the netlist")
        scan_data = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
        spans.append((match.start(1) + scan_data.start(1), match.start(1) + scan_data.end(1)))
    first, second = sorted(spans)
    print(f"      swapping the scan inputs of {names[0]} and {names[1]} on {chain['in']}", flush=True)
    return (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
            + text[first[0]:first[1]] + text[second[1]:])


def ports(text, module):
    """Input and output ports of a netlist's module, with their widths."""
    body = re.search(r"\nmodule\s+" + re.escape(module) + r"\b(.*?)\nendmodule", "\n" + text, re.S)
    if not body:
        fail(f"module {module} not found")
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                body.group(1), re.M):
        found[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
    return found


def harness(design, port_list, checks, cycles):
    """C++ driver: shift a pattern into every chain and compare scan_out with it."""
    lines = [
        "#include <cstdio>",
        "#include <cstdint>",
        "#include <memory>",
        "#include <verilated.h>",
        f'#include "V{design}.h"',
        "",
        "static int bit_of(uint64_t word, int index) { return (word >> index) & 1; }",
        "",
        "int main(int argc, char **argv) {",
        "    Verilated::commandArgs(argc, argv);",
        "    Verilated::randReset(2);",
        f"    auto top = std::make_unique<V{design}>();",
    ]
    for name in HELD_HIGH:
        if name in port_list:
            lines.append(f"    top->{name} = 1;")
    count = len(checks)
    lines += [
        f"    const int count = {count};",
        f"    const int cycles = {cycles};",
        "    const int in_bit[count] = {" + ", ".join(str(check["bit"]) for check in checks) + "};",
        "    const int length[count] = {" + ", ".join(str(check["length"]) for check in checks) + "};",
        "    uint16_t lfsr[count];",
        "    static uint8_t sent[count][cycles];",
        "    long errors[count] = {0};",
        "    long compared[count] = {0};",
        "    for (int k = 0; k < count; k++) lfsr[k] = 0xACE1u ^ (uint16_t)(0x9E37u * (k + 1));",
        "    for (int k = 0; k < count; k++) if (!lfsr[k]) lfsr[k] = 1;",
        "    for (int cycle = 0; cycle < cycles; cycle++) {",
        "        uint64_t scan_in = 0;",
        "        for (int k = 0; k < count; k++) {",
        "            int bit = lfsr[k] & 1;",
        "            lfsr[k] = (lfsr[k] >> 1) ^ (bit ? 0xB400u : 0);",
        "            sent[k][cycle] = bit;",
        "            scan_in |= (uint64_t)bit << in_bit[k];",
        "        }",
    ]
    for name in CLOCKS:
        if name in port_list:
            lines.append(f"        top->{name} = 0;")
    lines += [
        "        top->scan_in = scan_in;",
        "        top->eval();",
        "        uint64_t scan_out = top->scan_out;",
        "        for (int k = 0; k < count; k++) {",
        "            if (cycle < length[k]) continue;",
        "            compared[k]++;",
        "            if (bit_of(scan_out, in_bit[k]) != sent[k][cycle - length[k]]) {",
        "                if (errors[k] < 3)",
        '                    std::printf("mismatch chain %d cycle %d: scan_out %d, sent %d\\n", in_bit[k], cycle,',
        "                                bit_of(scan_out, in_bit[k]), sent[k][cycle - length[k]]);",
        "                errors[k]++;",
        "            }",
        "        }",
    ]
    for name in CLOCKS:
        if name in port_list:
            lines.append(f"        top->{name} = 1;")
    lines += [
        "        top->eval();",
        '        if (cycle % 1000 == 999) { std::printf("shifted %d of %d cycles\\n", cycle + 1, cycles); std::fflush(stdout); }',
        "    }",
        "    long total = 0;",
        "    for (int k = 0; k < count; k++) {",
        '        std::printf("%s chain %d: length %d, %ld bits compared, %ld mismatches\\n",',
        '                    errors[k] || !compared[k] ? "FAIL " : "ok   ", in_bit[k], length[k], compared[k], errors[k]);',
        "        total += errors[k] + !compared[k];",
        "    }",
        "    top->final();",
        "    return total ? 1 : 0;",
        "}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--odb", action="append", required=True,
                        help="stitched database; the first is simulated, later ones give its hard macros")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--extra-cycles", type=int, default=16)
    parser.add_argument("--swap-links", action="store_true",
                        help="swap the scan inputs of two neighbouring flops, which must fail")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Check tools and inputs
    for tool in TOOLS:
        if not shutil.which(tool):
            fail(f"{tool} not found")
    for path in args.odb + [CELL_LIBERTY, CLOCK_GATE_MODEL]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # Write a netlist from each database
    levels = []
    for path in args.odb:
        design, chains, throughs = read_chains(os.path.splitext(path)[0] + ".chains")
        netlist = os.path.join(args.work, f"{design}.v")
        step(f"writing the netlist of {design} from {os.path.relpath(path, ROOT)}")
        script = os.path.join(args.work, f"{design}_write.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{netlist}}}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", script], os.path.join(args.work, f"{design}_write.log"))
        with open(netlist) as stream:
            text = stream.read()
        levels.append({"design": design, "chains": chains, "throughs": throughs, "netlist": netlist, "text": text})
    design = levels[0]["design"]
    by_module = {level["design"]: level for level in levels}

    # Break one link on request
    if args.swap_links:
        level = levels[0]
        chain = level["chains"][sorted(level["chains"])[0]]
        level["text"] = swap_links(level["text"], chain)
        with open(level["netlist"], "w") as stream:
            stream.write(level["text"])

    # Expect each chain's length
    port_list = ports(levels[0]["text"], design)
    if "scan_in" not in port_list or "scan_out" not in port_list:
        fail(f"{design} has no scan ports")
    width = port_list["scan_in"][1]
    checks = []
    for bit in range(width):
        name = f"scan_in[{bit}]"
        if name in levels[0]["chains"]:
            checks.append({"bit": bit, "length": levels[0]["chains"][name]["length"]})
        elif name in levels[0]["throughs"]:
            through = levels[0]["throughs"][name]
            inner = by_module.get(through["module"])
            if inner is None or through["in"] not in inner["chains"]:
                fail(f"{name} passes through {through['instance']}, whose chains are not given")
            checks.append({"bit": bit, "length": inner["chains"][through["in"]]["length"]})
        else:
            fail(f"{name} has no chain")

    # Account for every scan flop
    def flops_of(level):
        own = len(re.findall(r"^\s*sg13g2_sdf\w+\s", level["text"], re.M))
        for module, inner in by_module.items():
            copies = len(re.findall(r"^\s*" + re.escape(module) + r"\s", level["text"], re.M))
            if copies and inner is not level:
                own += copies * flops_of(inner)
        return own
    flops = flops_of(levels[0])
    chained = sum(check["length"] for check in checks)
    print(f"      {design}: {len(checks)} chains, {chained} flops on chains, {flops} scan flops in the netlist",
          flush=True)
    if flops != chained:
        fail(f"{flops - chained} scan flops are on no chain")

    # Model the cells
    step("modelling the cells from their Liberty")
    cells = os.path.join(args.work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; delete sg13g2_slgcp_1; "
         f"write_verilog -noattr {cells}"], os.path.join(args.work, "cells.log"))
    with open(cells) as stream:
        known = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M)) | {"sg13g2_slgcp_1"}
    known |= set(by_module)
    sources = [cells, CLOCK_GATE_MODEL] + [level["netlist"] for level in levels]

    # Leave the macros as black boxes
    # Scan passes no macro, so outputs that nothing drives are harmless.
    used = set()
    for level in levels:
        used |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", level["text"], re.M))
    used -= {"module", "input", "output", "wire", "assign"}
    for module in sorted(used - known):
        liberty = MACRO_LIBERTY.format(module)
        if not os.path.exists(liberty):
            fail(f"no model or Liberty for {module}")
        stub = os.path.join(args.work, f"{module}.v")
        run(["yosys", "-q", "-p", f"read_liberty -lib {liberty}; write_verilog -noattr -blackboxes {stub}"],
            os.path.join(args.work, f"{module}.log"))
        sources.append(stub)
        print(f"      {module} left as a black box", flush=True)

    # Build the simulation
    cycles = max(check["length"] for check in checks) * 2 + args.extra_cycles
    driver = os.path.join(args.work, "scan_shift.cpp")
    with open(driver, "w") as stream:
        stream.write(harness(design, port_list, checks, cycles))
    step(f"building the simulation of {design} with Verilator")
    objects = os.path.join(args.work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--cc", "--exe", "--build", "-j", str(args.threads), "--top-module", design,
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-assign", "unique",
         "--x-initial", "unique", "-O1", "--Mdir", objects, "-CFLAGS", "-O1"] + sources + [driver],
        os.path.join(args.work, "verilator.log"))

    # Shift and compare
    step(f"shifting {cycles} cycles through {len(checks)} chains")
    result = subprocess.run([os.path.join(objects, f"V{design}")], capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    if result.returncode:
        fail(f"{design}: scan_out does not follow scan_in by each chain's length")
    print("SCAN SHIFT SIMULATION PASSED", flush=True)


if __name__ == "__main__":
    main()
