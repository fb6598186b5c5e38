#!/usr/bin/env python3
# Scan chain check

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Plan chains by level
# Partition chains pass through the top on scan_in[15:0] and scan_out[15:0].
CHAINS = {
    "bpf_partition": {"clk": [0, 1, 2, 3]},
    "bpf_top": {"clk": [16, 17], "ring_clk": [18]},
}
THROUGH = {
    "bpf_top": {bit: (f"u_partition_{bit // 4}", bit % 4) for bit in range(16)},
}
SCAN_WIDTH = {"bpf_partition": 4, "bpf_top": 19}
BALANCE = 0.10
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
ANTENNA = re.compile(r"^sg13g2_antenna")
WRAPPER = re.compile(r"^(reset_)?synchronizer($|\$)")


def settings(level):
    """The level's flow settings, as the stages see them."""
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/env.mk", f"LEVEL={level}"],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition("=")
        found[name] = value.strip("'")
    return found


def load(config, odb_path, def_path):
    import odb
    db = odb.dbDatabase.create()
    if odb_path:
        odb.read_db(db, odb_path)
    else:
        odb.read_lef(db, config["TECH_LEF"])
        for lef in [config["SC_LEF"]] + config["ADDITIONAL_LEFS"].split():
            if os.path.exists(lef):
                odb.read_lef(db, lef)
        odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def is_buffer(inst):
    return bool(BUFFER.match(inst.getMaster().getName()))


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def source_of(net):
    """The pin or port that drives a net, past repair buffers."""
    while net is not None:
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term
        pin = driver_of(net)
        if pin is None or not is_buffer(pin.getInst()):
            return pin
        net = pin.getInst().findITerm("A").getNet()
    return None


def loads_of(net):
    """Pins and output ports that a net reaches, past repair buffers."""
    pins, terms, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        terms += [term for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            # Antenna diodes beside a partition's pins are no loads
            if ANTENNA.match(pin.getInst().getMaster().getName()):
                continue
            if is_buffer(pin.getInst()):
                pending.append(pin.getInst().findITerm("X").getNet())
            else:
                pins.append(pin)
    return pins, terms


def clock_of(net):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        pin = driver_of(net)
        if pin is None:
            return None
        inst = pin.getInst()
        following = inst.findITerm("CLK")
        if following is None:
            inputs = [item for item in inst.getITerms() if item.isInputSignal()]
            if len(inputs) != 1:
                return None
            following = inputs[0]
        net = following.getNet()
    return None


def wrapper_of(inst, block):
    """The synchronizer wrapper that holds a flop, if any."""
    module = inst.getModule()
    if module is not None and module.getName() != block.getTopModule().getName():
        return module.getName() if WRAPPER.match(module.getName()) else None
    # A DEF keeps no modules, so the instance path stands in for them.
    path = inst.getName().replace("\\", "").rpartition("/")[0]
    return path if path and "sync" in path.rpartition("/")[2] else None


def is_first_stage(inst, block):
    wrapper = wrapper_of(inst, block)
    if wrapper is None:
        return False
    pins, _ = loads_of(inst.findITerm("Q").getNet())
    return any(pin.getMTerm().getName() == "D" and pin.getInst() != inst
               and wrapper_of(pin.getInst(), block) == wrapper for pin in pins)


def main():
    parser = argparse.ArgumentParser(description="Hold a stitched level to its scan chain rules.")
    parser.add_argument("--level", default="bpf_partition", choices=sorted(CHAINS))
    parser.add_argument("--odb", help="stitched database")
    parser.add_argument("--def", dest="def_path", help="stitched DEF, read with the level's LEFs")
    args = parser.parse_args()
    if not args.odb and not args.def_path:
        args.odb = os.path.join(ROOT, "build", args.level, "3_1_stitch.odb")

    # Run under OpenROAD's Python for the database
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message, flush=True)
        if not condition:
            failures.append(message)

    source = args.odb or args.def_path
    if not os.path.exists(source):
        check(False, f"{source} exists")
        print("SCAN CHECK FAILED", flush=True)
        sys.exit(1)
    print(f"checking {args.level} on {os.path.relpath(source, ROOT)}", flush=True)
    block = load(settings(args.level), args.odb, args.def_path)
    plan = CHAINS[args.level]

    # Count scan ports
    width = SCAN_WIDTH[args.level]
    for name in ("scan_in", "scan_out"):
        bits = [term for term in block.getBTerms() if re.fullmatch(name + r"\[\d+\]", term.getName())]
        check(len(bits) == width, f"{len(bits)} {name} ports, {width} expected")

    # Find scan flops and clocks
    flops = [inst for inst in block.getInsts()
             if inst.findITerm("SCD") is not None and inst.findITerm("Q") is not None]
    clocks = {inst.getName(): clock_of(inst.findITerm("CLK").getNet()) for inst in flops}
    unplanned = sorted({str(clock) for clock in clocks.values() if clock not in plan})
    check(not unplanned, f"{len(flops)} scan flops, clocked only from {' '.join(plan)}"
          + (f" (also from {' '.join(unplanned)})" if unplanned else ""))
    enable_missing = []
    for inst in flops:
        net = inst.findITerm("SCE").getNet()
        driver = source_of(net) if net is not None else None
        if not isinstance(driver, odb.dbBTerm) or driver.getName() != "scan_en":
            enable_missing.append(inst.getName())
    check(not enable_missing, f"every scan enable driven from scan_en ({len(enable_missing)} not"
          + (f", such as {enable_missing[0]})" if enable_missing else ")"))

    first_stages = [inst for inst in flops if is_first_stage(inst, block)]
    print(f"      synchronizer first stages {len(first_stages)}", flush=True)

    # Trace chains from scan_in
    on_chain = {}
    lengths = {}
    for clock, bits in plan.items():
        for bit in bits:
            term = block.findBTerm(f"scan_in[{bit}]")
            if term is None or term.getNet() is None:
                check(False, f"scan_in[{bit}] connected")
                continue
            pins, _ = loads_of(term.getNet())
            chain, fault = [], None
            while True:
                scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SCD"]
                if len(scan_pins) != 1:
                    fault = f"{len(scan_pins)} scan inputs follow {chain[-1].getName() if chain else 'the port'}"
                    break
                inst = scan_pins[0].getInst()
                if inst.getName() in on_chain or inst in chain:
                    fault = f"{inst.getName()} reached twice"
                    break
                chain.append(inst)
                pins, terms = loads_of(inst.findITerm("Q").getNet())
                names = [item.getName() for item in terms if item.getName().startswith("scan_out")]
                if names:
                    if names != [f"scan_out[{bit}]"]:
                        fault = f"chain ends on {' '.join(names)}"
                    break
            for inst in chain:
                on_chain[inst.getName()] = bit
            lengths[bit] = len(chain)
            check(fault is None, f"scan_in[{bit}] to scan_out[{bit}] traced, {len(chain)} flops"
                  + (f" ({fault})" if fault else ""))
            if not chain:
                continue
            mixed = sorted({str(clocks[inst.getName()]) for inst in chain})
            check(mixed == [clock], f"chain {bit} on {clock} alone (clocks found: {' '.join(mixed)})")
            last = chain[-1]
            check(last not in first_stages,
                  f"chain {bit} does not end on a synchronizer first stage (last flop {last.getName()})")

    # Compare lengths by clock
    for clock, bits in plan.items():
        sizes = [lengths[bit] for bit in bits if bit in lengths]
        if sizes and min(sizes) > 0:
            spread = (max(sizes) - min(sizes)) / min(sizes)
            check(spread <= BALANCE, f"{clock} chains of {' '.join(map(str, sizes))} flops, "
                  f"spread {100 * spread:.1f}% within {100 * BALANCE:g}%")
        else:
            check(False, f"{clock} chains hold flops")

    # Find flops on no chain
    loose = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check(not loose, f"every scan flop on a chain ({len(loose)} not" + (f", such as {loose[0]})" if loose else ")"))

    # Check partition pass-throughs
    for bit, (name, inner) in THROUGH.get(args.level, {}).items():
        inst = block.findInst(name)
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        scan_out = block.findBTerm(f"scan_out[{bit}]")
        if inst is None or scan_in is None or scan_out is None:
            check(False, f"{name} and scan port {bit} present")
            continue
        pins, _ = loads_of(scan_in.getNet()) if scan_in.getNet() else ([], [])
        driver = source_of(scan_out.getNet()) if scan_out.getNet() else None
        reaches = [pin for pin in pins if pin.getInst() == inst and pin.getMTerm().getName() == f"scan_in[{inner}]"]
        check(len(pins) == 1 and reaches, f"scan_in[{bit}] reaches {name} scan_in[{inner}] alone")
        check(driver is not None and not isinstance(driver, odb.dbBTerm) and driver.getInst() == inst
              and driver.getMTerm().getName() == f"scan_out[{inner}]",
              f"scan_out[{bit}] driven by {name} scan_out[{inner}]")

    if failures:
        print(f"SCAN CHECK FAILED: {len(failures)} of the checks", flush=True)
        sys.exit(1)
    print("SCAN CHECK PASSED", flush=True)


if __name__ == "__main__":
    main()
