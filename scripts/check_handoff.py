#!/usr/bin/env python3
# Read-back check of the hand-off views

import argparse
import os
import re
import subprocess
import sys

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK = "bpf_top"
PARTITION = "bpf_partition"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = ["slow", "typ", "fast"]
CORNER_FILES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VOLTAGES = {"slow": 1.08, "typ": 1.2, "fast": 1.32}
MODES = {"func": 8.333, "scan_shift": 40.0}
# GDS layer numbers of the kit's drawn routing layers
ROUTING_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
                  "TopMetal2": 134}
SESSION_TIMEOUT = 1800

failures = []


def report(passed, text):
    print(("PASS  " if passed else "FAIL  ") + text, flush=True)
    if not passed:
        failures.append(text)


def settings(level):
    """The level's flow settings, as the stages see them."""
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/env.mk", f"LEVEL={level}"],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition("=")
        found[name] = value.strip("'")
    return found


def view(views, level, suffix):
    return os.path.join(views, level, level + suffix)


def read_lef_pins(path):
    """The macro's size and its pins, with direction, use and antenna areas."""
    pins = {}
    size = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0]] = words[1]
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pins[pin][words[0]] = float(words[1])
    return size, pins


def read_liberty(path):
    """The library's name, voltage, pins and the clock tree paths of each clock pin."""
    found = {"pins": set(), "trees": {}}
    pin = None
    timing_type = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*library \((\S+)\)', line)
            if match:
                found["name"] = match.group(1)
            match = re.match(r'\s*nom_voltage\s*:\s*([\d.]+)', line)
            if match:
                found["voltage"] = float(match.group(1))
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                found["pins"].add(pin)
            match = re.search(r'timing_type : (\w+);', line)
            if match:
                timing_type = match.group(1)
            match = re.search(r'values\("([-\d.]+)"\)', line)
            if match and timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                found["trees"].setdefault((pin, timing_type), []).append(float(match.group(1)))
    return found


def run_session(name, out, environment):
    """Run one OpenROAD session of check_handoff.tcl and return its log lines."""
    log_path = os.path.join(out, name + ".log")
    print(f"== session {name}", flush=True)
    full = dict(os.environ, **environment)
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                   os.path.join(ROOT, "scripts", "check_handoff.tcl")],
                                  cwd=out, env=full, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        report(False, f"session {name} timed out after {SESSION_TIMEOUT} s")
        return None
    with open(log_path) as log:
        lines = log.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or "[ERROR" in line]
    if code or "SESSION PASSED" not in lines:
        report(False, f"session {name} stopped: {errors[0] if errors else 'exit code %d' % code} ({log_path})")
        return None
    return lines


def results(lines, key):
    return [line.split()[2:] for line in lines if line.startswith("RESULT " + key + " ")]


def warnings(lines):
    return [line for line in lines if "[WARNING" in line]


def check_files(views):
    print("== files", flush=True)
    expected = []
    for level in (BLOCK, PARTITION):
        expected += [view(views, level, suffix) for suffix in (".gds", ".lef", ".v", ".pwr.v")]
        expected += [view(views, level, f"_{corner}{kind}") for corner in CORNERS for kind in (".lib", ".spef")]
    expected += [view(views, BLOCK, f"_{mode}.sdc") for mode in MODES]
    missing = [path for path in expected if not os.path.isfile(path) or not os.path.getsize(path)]
    for path in missing:
        report(False, f"missing view {os.path.relpath(path, views)}")
    if not missing:
        report(True, f"{len(expected)} views present")
    return not missing


def layer_shapes(layout, cell):
    """Shapes of the cell itself, by GDS layer and datatype."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def check_gds(views, lef_size):
    print("== GDS", flush=True)
    block = kdb.Layout()
    block.read(view(views, BLOCK, ".gds"))
    tops = [cell.name for cell in block.top_cells()]
    report(tops == [BLOCK], f"GDS top cells {', '.join(tops)} (expected {BLOCK})")
    top = block.cell(BLOCK)
    if top is None:
        report(False, f"GDS has no cell {BLOCK}")
        return

    # Count the placements of the partition and of the SRAM through it
    partition = block.cell(PARTITION)
    sram = block.cell(SRAM)
    placed = {PARTITION: 0, SRAM: 0}
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        name = block.cell(iterator.inst_cell().cell_index()).name
        if name in placed:
            placed[name] += 1
        iterator.next()
    report(partition is not None and placed[PARTITION] == 4,
           f"GDS places {PARTITION} {placed[PARTITION]} times (expected 4)")
    report(sram is not None and placed[SRAM] == 16, f"GDS places {SRAM} {placed[SRAM]} times (expected 16)")

    # Compare the merged partition with the partition's own layout
    own = kdb.Layout()
    own.read(view(views, PARTITION, ".gds"))
    own_top = own.cell(PARTITION)
    if partition is not None and own_top is not None:
        merged = layer_shapes(block, partition)
        expected = layer_shapes(own, own_top)
        report(merged == expected, f"GDS {PARTITION} cell holds {sum(merged.values())} shapes on {len(merged)} layers, "
               f"{PARTITION}.gds {sum(expected.values())} on {len(expected)}")
        report(partition.child_instances() == own_top.child_instances(),
               f"GDS {PARTITION} cell places {partition.child_instances()} cells, "
               f"{PARTITION}.gds {own_top.child_instances()}")
    else:
        report(False, f"{PARTITION}.gds has no cell {PARTITION}")

    # Check the routing layers and the outline against the LEF
    present = {info.layer for info in (block.get_info(index) for index in block.layer_indexes())}
    absent = [name for name, number in ROUTING_LAYERS.items() if number not in present]
    report(not absent, "GDS routing layers Metal1 to TopMetal2 present" + (f", missing {absent}" if absent else ""))
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    report(lef_size is not None and size == lef_size, f"GDS {BLOCK} is {size[0]} x {size[1]} um, LEF {lef_size}")


def check_lef(views):
    print("== LEF", flush=True)
    size, pins = read_lef_pins(view(views, BLOCK, ".lef"))
    report(size is not None, f"LEF {BLOCK} size {size}")
    signals = {name: pin for name, pin in pins.items() if pin.get("USE") == "SIGNAL"}
    supplies = sorted(name for name, pin in pins.items() if pin.get("USE") in ("POWER", "GROUND"))
    report(supplies == ["VDD", "VSS"], f"LEF supply pins {', '.join(supplies)}")
    bare = 0
    for name, pin in sorted(signals.items()):
        if pin.get("DIRECTION") == "INPUT" and pin.get("ANTENNAGATEAREA", 0) <= 0:
            report(False, f"LEF pin {name}: input with no ANTENNAGATEAREA")
            bare += 1
        elif pin.get("DIRECTION") == "OUTPUT" and pin.get("ANTENNADIFFAREA", 0) <= 0:
            report(False, f"LEF pin {name}: output with no ANTENNADIFFAREA")
            bare += 1
    if not bare:
        report(True, f"LEF antenna areas on all {len(signals)} signal pins")
    return size, set(signals), set(pins)


def check_liberty(views, lef_pins):
    print("== Liberty", flush=True)
    libraries = {}
    for corner in CORNERS:
        library = read_liberty(view(views, BLOCK, f"_{corner}.lib"))
        libraries[corner] = library
        report(library.get("name") == f"{BLOCK}_{corner}", f"Liberty {corner}: library {library.get('name')}")
        report(library.get("voltage") == VOLTAGES[corner],
               f"Liberty {corner}: nominal {library.get('voltage')} V (expected {VOLTAGES[corner]})")
        odd = library["pins"] ^ lef_pins
        report(not odd, f"Liberty {corner}: {len(library['pins'])} pins, the LEF's pins"
               + (f", except {sorted(odd)[:5]}" if odd else ""))
        for clock in ("clk", "ring_clk"):
            low = library["trees"].get((clock, "min_clock_tree_path"))
            high = library["trees"].get((clock, "max_clock_tree_path"))
            if not low or not high:
                report(False, f"Liberty {corner}: {clock} has no clock tree paths")
                continue
            report(0 < min(low) <= max(high), f"Liberty {corner}: {clock} insertion delay "
                   f"{min(low):.3f} to {max(high):.3f} ns")
    for faster, slower in (("typ", "slow"), ("fast", "typ")):
        for key in (("clk", "min_clock_tree_path"), ("clk", "max_clock_tree_path")):
            one = libraries[faster]["trees"].get(key, [0])
            other = libraries[slower]["trees"].get(key, [0])
            report(max(one) < max(other), f"Liberty {key[1]} of clk {max(one):.3f} ns at {faster}, "
                   f"{max(other):.3f} ns at {slower}")


def check_models(views, out, kit):
    """Time a small top around the block from its LEF and Liberty at each corner."""
    arrivals = {}
    test_top = os.path.join(out, "handoff_test.v")
    with open(test_top, "w") as verilog:
        verilog.write(f"""module handoff_test (clk, chip_in, chip_out);
  input clk;
  input chip_in;
  output chip_out;
  wire high;
  wire launched;
  wire returned;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(chip_in), .RESET_B(high), .Q(launched));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(returned), .RESET_B(high), .Q(chip_out));
  {BLOCK} u_block (.clk(clk), .vid_valid(launched), .dmd_valid(returned));
endmodule
""")
    for corner in CORNERS:
        lines = run_session(f"model_{corner}", out, {
            "SESSION": "model", "DESIGN": "handoff_test", "TECH_LEF": kit["TECH_LEF"],
            "SC_LEF": kit["SC_LEF"], "MACRO_LEFS": view(views, BLOCK, ".lef"), "CORNERS": corner,
            f"{corner.upper()}_LIBS": f"{kit[corner]} {view(views, BLOCK, f'_{corner}.lib')}",
            "TEST_TOP": test_top})
        if lines is None:
            continue
        for name, _, arrival, slack in results(lines, "path"):
            report(True, f"model {corner}: {name} path through the block, arrival {float(arrival):.3f} ns, "
                   f"slack {float(slack):.3f} ns")
            arrivals[(name, corner)] = float(arrival)
        for line in warnings(lines):
            report(False, f"model {corner}: {line}")
    for faster, slower in (("typ", "slow"), ("fast", "typ")):
        one = arrivals.get(("output", faster))
        other = arrivals.get(("output", slower))
        if one is None or other is None:
            report(False, f"model: clock to dmd_valid not timed at {faster} and {slower}")
        else:
            report(one < other, f"model: clock to dmd_valid {one:.3f} ns at {faster}, {other:.3f} ns at {slower}")


def check_netlists(views, out, kit, partition_settings, lef_pins):
    for level in (BLOCK, PARTITION):
        print(f"== {level} netlists and parasitics", flush=True)
        if level == BLOCK:
            macro_lefs = [view(views, PARTITION, ".lef")]
            libs = {corner: f"{kit[corner]} {view(views, PARTITION, f'_{corner}.lib')}" for corner in CORNERS}
        else:
            macro_lefs = partition_settings["ADDITIONAL_LEFS"].split()
            libs = {corner: partition_settings[f"{corner.upper()}_LIB_FILES"] for corner in CORNERS}
        environment = {"DESIGN": level, "TECH_LEF": kit["TECH_LEF"], "SC_LEF": kit["SC_LEF"],
                       "MACRO_LEFS": " ".join(macro_lefs), "SESSION": "netlist", "NETLIST": view(views, level, ".v")}

        # Link the netlist and annotate it, one corner a session
        instances = None
        for corner in CORNERS:
            lines = run_session(f"netlist_{level}_{corner}", out, dict(
                environment, CORNERS=corner, **{f"{corner.upper()}_LIBS": libs[corner],
                                                f"{corner.upper()}_SPEF": view(views, level, f"_{corner}.spef")}))
            if lines is None:
                continue
            if instances is None:
                instances = int(results(lines, "instances")[0][0])
                report(True, f"{level}.v links with {instances} instances")
                ports = {found[0] for found in results(lines, "port")}
                if level == BLOCK:
                    odd = ports ^ lef_pins
                    report(not odd, f"{level}.v has {len(ports)} ports, the LEF's signal pins"
                           + (f", except {sorted(odd)[:5]}" if odd else ""))
            spef_warnings = [line for line in warnings(lines) if "STA-" in line or "ODB-" in line]
            for line in spef_warnings[:10]:
                report(False, f"{level} {corner}: {line}")
            for _, missing, idle in results(lines, "annotation"):
                report(missing == "0" and not spef_warnings,
                       f"{level} SPEF {corner}: {missing} drivers with loads unannotated, {idle} drivers without "
                       f"a load, {len(spef_warnings)} warnings")
                for line in lines:
                    if line.startswith("unannotated "):
                        print("      " + line)

        # Link the netlist with supply pins in Yosys, against modules made
        # from the LEF views, since the kit's Liberty has no supply pins
        stubs = os.path.join(out, f"{level}_cells.v")
        write_stubs([kit["SC_LEF"]] + macro_lefs, stubs)
        netlist = view(views, level, ".pwr.v")
        log_path = os.path.join(out, f"power_netlist_{level}.log")
        print(f"== Yosys {os.path.basename(netlist)}", flush=True)
        script = f"read_verilog -lib {stubs}; read_verilog {netlist}; hierarchy -check -top {level}; stat"
        try:
            with open(log_path, "w") as log:
                code = subprocess.run(["yosys", "-p", script], cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            report(False, f"Yosys on {level}.pwr.v timed out")
            continue
        with open(log_path) as log:
            text = log.read()
        errors = re.findall(r"^ERROR: .*", text, re.M)
        cells = re.findall(r"^\s+(\d+)\s+cells$", text, re.M) or re.findall(r"Number of cells:\s+(\d+)", text)
        if code or errors or not cells:
            report(False, f"{level}.pwr.v does not link: {errors[0] if errors else 'no cell count'} ({log_path})")
            continue
        with open(netlist) as verilog:
            supplies = len(re.findall(r"\.(VDD|\\VDD! )\(VDD\)", verilog.read()))
        report(int(cells[-1]) == instances == supplies, f"{level}.pwr.v links with {cells[-1]} instances, "
               f"{supplies} of them on VDD")


def write_stubs(lef_files, path):
    """Empty modules with the pins of every macro in the LEF files, supplies included."""
    with open(path, "w") as stubs:
        for lef_file in lef_files:
            pins = {}
            macro = None
            with open(lef_file) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) > 1 and words[0] == "MACRO":
                        macro = words[1]
                        pins = {}
                    elif len(words) > 1 and words[0] == "PIN" and macro:
                        match = re.match(r"(.+)\[(\d+)\]$", words[1])
                        base, bit = (match.group(1), int(match.group(2))) if match else (words[1], None)
                        pins.setdefault(base, {"bits": set(), "direction": "inout"})
                        if bit is not None:
                            pins[base]["bits"].add(bit)
                        current = base
                    elif len(words) > 1 and words[0] == "DIRECTION" and macro and pins:
                        pins[current]["direction"] = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], "inout")
                    elif len(words) > 1 and words[0] == "END" and words[1] == macro:
                        names = [name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "
                                 for name in pins]
                        stubs.write(f"(* blackbox *)\nmodule {macro} ({', '.join(names)});\n")
                        for name, (base, pin) in zip(names, pins.items()):
                            width = f"[{max(pin['bits'])}:0] " if pin["bits"] else ""
                            stubs.write(f"  {pin['direction']} {width}{name};\n")
                        stubs.write("endmodule\n")
                        macro = None


def check_constraints(views, out, kit):
    print("== constraints", flush=True)
    for mode, period in MODES.items():
        sdc = view(views, BLOCK, f"_{mode}.sdc")
        lines = run_session(f"sdc_{mode}", out, {
            "SESSION": "constraints", "DESIGN": BLOCK, "TECH_LEF": kit["TECH_LEF"],
            "SC_LEF": kit["SC_LEF"], "MACRO_LEFS": view(views, PARTITION, ".lef"), "CORNERS": "slow",
            "SLOW_LIBS": f"{kit['slow']} {view(views, PARTITION, '_slow.lib')}",
            "SLOW_SPEF": view(views, BLOCK, "_slow.spef"), "NETLIST": view(views, BLOCK, ".v"), "SDC": sdc})
        if lines is None:
            continue
        start = lines.index(f"reading {sdc}")
        end = lines.index(f"read {sdc}")
        unmatched = [line for line in warnings(lines[start:end])]
        for line in unmatched[:10]:
            report(False, f"SDC {mode}: {line}")
        report(not unmatched, f"SDC {mode}: {len(unmatched)} warnings about unmatched objects")
        found = float(results(lines, "period")[0][0])
        report(abs(found - period) < 1e-3, f"SDC {mode}: clk period {found:.3f} ns (expected {period})")
        for side, slack in results(lines, "slack"):
            print(f"      worst {'setup' if side == 'max' else 'hold'} slack at slow {float(slack):.3f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "handoff"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff_check"))
    options = parser.parse_args()
    views = os.path.abspath(options.views)
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    # Name the kit's views of each corner
    block_settings = settings(BLOCK)
    partition_settings = settings(PARTITION)
    platform_lib = os.path.join(block_settings["PLATFORM_DIR"], "lib")
    kit = {"TECH_LEF": block_settings["TECH_LEF"], "SC_LEF": block_settings["SC_LEF"]}
    kit.update({corner: os.path.join(platform_lib, f"sg13g2_stdcell_{CORNER_FILES[corner]}.lib")
                for corner in CORNERS})

    print(f"reading the hand-off views in {views}", flush=True)
    if check_files(views):
        lef_size, lef_pins, all_pins = check_lef(views)
        check_gds(views, lef_size)
        check_liberty(views, all_pins)
        check_models(views, out, kit)
        check_netlists(views, out, kit, partition_settings, lef_pins)
        check_constraints(views, out, kit)

    if failures:
        print(f"HANDOFF CHECK FAILED: {len(failures)} failures")
        return 1
    print("HANDOFF CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
