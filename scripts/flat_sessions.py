#!/usr/bin/env python3
# Flat sessions by mode and corner

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "scan_shift"]
# Corner names as sign-off writes its parasitics
CORNERS = [("slow", "slow_1p08V_125C", "SLOW_LIB_FILES"), ("fast", "fast_1p32V_m40C", "FAST_LIB_FILES")]
SIGNOFF_OUT = os.path.join("build", "signoff")


def settings(level):
    """The level's flow settings, as the stages see them."""
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/env.mk", f"LEVEL={level}"],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition("=")
        found[name] = value.strip("'")
    return found


def parse_timing(lines):
    found = {}
    for line in lines:
        match = re.match(r"RESULT (setup|hold) (\S+) (\S+)$", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(found) != {"setup", "hold"}:
        return None
    return [[f"{found['setup'][0]:.3f}", f"{found['setup'][1]:.3f}", f"{found['hold'][0]:.3f}", f"{found['hold'][1]:.3f}"]]


def parse_clock_tree(lines):
    clocks = {}
    slews = {}
    slew_none = False
    for line in lines:
        match = re.match(r"RESULT clock (\S+) pins (\d+) macros (\d+) min (\S+) max (\S+) skew (\S+)$", line)
        if match:
            clocks[match.group(1)] = match.groups()[1:]
        match = re.match(r"RESULT slew (\S+) limit (\S+) worst (\S+) over (\d+)$", line)
        if match:
            slews[match.group(1)] = f"{float(match.group(3)):.3f} of {float(match.group(2)):.3f} ({match.group(4)} over)"
        if line == "RESULT slew none":
            slew_none = True
    if "clk" not in clocks or not (slews or slew_none):
        return None
    rows = []
    for name, (pins, macros, early, late, skew) in sorted(clocks.items()):
        slew = slews.get(name, "no limit")
        rows.append([name, f"{pins} ({macros} SRAM)", f"{float(early):.3f}", f"{float(late):.3f}", f"{float(skew):.3f}", slew])
    return rows


def parse_report(lines):
    found = {}
    for line in lines:
        match = re.match(r"RESULT slack (\S+) (\S+) (setup|hold) (?:(\S+) (\S+) (\d+)|none)$", line)
        if match:
            launch, capture, check, worst, tns, count = match.groups()
            found[(launch, capture, check)] = "none" if worst is None else f"{float(worst):.3f} ({float(tns):.3f}, {count})"
    if ("clk", "clk", "setup") not in found or ("clk", "clk", "hold") not in found \
            or "wrote report" not in " ".join(lines):
        return None
    pairs = sorted({(launch, capture) for launch, capture, _ in found})
    return [[f"{launch} to {capture}", found.get((launch, capture, "setup"), "none"),
             found.get((launch, capture, "hold"), "none")] for launch, capture in pairs]


CHECKS = {
    "clock_tree": ("check_clock_tree.tcl", ["Mode", "Corner", "Clock", "Sinks", "Min (ns)", "Max (ns)", "Skew (ns)", "Clock slew (ns)"],
                   parse_clock_tree),
    "report": ("flat_report.tcl", ["Mode", "Corner", "Clocks", "Setup WNS (TNS, endpoints)", "Hold WNS (TNS, endpoints)"],
               parse_report),
    "timing": ("flat_timing.tcl", ["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Hold WNS (ns)", "Hold TNS (ns)"],
               parse_timing),
}


def main():
    parser = argparse.ArgumentParser(description="Run a flat check of bpf_top in every mode and corner.")
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--partition-netlist", default=os.path.join(SIGNOFF_OUT, "bpf_partition", "layout", "final.v"))
    parser.add_argument("--top-netlist", default=os.path.join(SIGNOFF_OUT, "bpf_top", "layout", "final.v"))
    parser.add_argument("--partition-spef", default=os.path.join(SIGNOFF_OUT, "bpf_partition", "parasitics", "{corner}.spef"),
                        help="{corner} stands for the corner's name, {role} for slow or fast")
    parser.add_argument("--top-spef", default=os.path.join(SIGNOFF_OUT, "bpf_top", "parasitics", "{corner}.spef"))
    parser.add_argument("--sdc", default="constraints/bpf_top.sdc")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--estimated", action="store_true",
                        help="parasitics are a placement estimate, which leaves the clock nets out")
    parser.add_argument("--out", help="folder for logs and reports")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--jobs", type=int, default=len(MODES) * len(CORNERS), help="sessions run at once")
    args = parser.parse_args()
    script, header, parse = CHECKS[args.check]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "flat", args.check))

    failures = []

    def fail(message):
        print("FAIL  " + message, flush=True)
        failures.append(message)

    # Find the tool and inputs
    if not shutil.which("sta"):
        print("FLAT CHECK FAILED: sta is not on the path", flush=True)
        sys.exit(1)
    config = settings("bpf_partition")
    netlists = [os.path.abspath(os.path.join(ROOT, path)) for path in (args.partition_netlist, args.top_netlist)]
    missing = [path for path in netlists if not os.path.exists(path)]

    # Start one session per mode and corner
    sessions = []
    for mode in MODES:
        for role, corner, libraries in CORNERS:
            folder = os.path.join(out, mode, role)
            os.makedirs(folder, exist_ok=True)
            spefs = [os.path.abspath(os.path.join(ROOT, path.format(corner=corner, role=role)))
                     for path in (args.partition_spef, args.top_spef)]
            missing += [path for path in spefs if not os.path.exists(path)]
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=role, FLAT_CORNER_NAME=corner,
                               FLAT_LIBERTY=config[libraries], FLAT_NETLISTS=" ".join(netlists),
                               FLAT_PARTITION_SPEF=spefs[0], FLAT_TOP_SPEF=spefs[1],
                               FLAT_SDC=os.path.join(ROOT, args.sdc), FLAT_CLOCKS=args.clocks, FLAT_OUT=folder,
                               FLAT_ESTIMATED="1" if args.estimated else "0")
            sessions.append((mode, role, folder, environment))
    if missing:
        for path in sorted(set(missing)):
            fail(f"missing {os.path.relpath(path, ROOT)}")
        print("FLAT CHECK FAILED: inputs missing", flush=True)
        sys.exit(1)

    print(f"flat {args.check}: {len(sessions)} sessions, clocks {args.clocks}"
          + (", estimated parasitics" if args.estimated else ""), flush=True)
    waiting = list(sessions)
    running = []
    rows = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            mode, role, folder, environment = waiting.pop(0)
            log = open(os.path.join(folder, "sta.log"), "w")
            process = subprocess.Popen(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                        os.path.join(ROOT, "scripts", script)],
                                       cwd=folder, env=environment, stdout=log, stderr=subprocess.STDOUT)
            running.append((mode, role, folder, process, log, time.time()))
            print(f"started {mode} {role}", flush=True)

        # Collect the oldest session
        mode, role, folder, process, log, start = running.pop(0)
        try:
            process.wait(timeout=max(1, args.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            log.close()
            fail(f"{mode} {role} timed out after {args.timeout} s")
            continue
        log.close()
        with open(os.path.join(folder, "sta.log")) as stream:
            lines = stream.read().splitlines()
        print(f"finished {mode} {role} in {time.time() - start:.0f} s, exit {process.returncode}", flush=True)
        for line in lines:
            if line.startswith(("FAIL ", "ERROR ")):
                fail(f"{mode} {role}: {line.split(' ', 1)[1]}")
        stopped = any(line.startswith("ERROR ") for line in lines)

        # Check the parasitic annotation
        annotation = None
        for line in lines:
            match = re.match(r"RESULT parasitics unannotated (\d+) partial (\d+) unloaded (\d+)$", line)
            if match:
                annotation = [int(count) for count in match.groups()]
        if annotation:
            unannotated, partial, unloaded = annotation
            print(f"      {mode} {role}: {unannotated} drivers without parasitics, {partial} partly annotated, "
                  f"{unloaded} drivers with no load", flush=True)
            if (unannotated or partial) and not args.estimated and not stopped:
                fail(f"{mode} {role}: {unannotated + partial} drivers not fully annotated, "
                     f"see {os.path.relpath(os.path.join(folder, 'annotation.rpt'), ROOT)}")
        elif not stopped:
            fail(f"{mode} {role}: no parasitic annotation read")

        # A session that stopped has said why
        ended = [line for line in lines if line in ("SESSION PASSED", "SESSION FAILED")]
        if stopped:
            continue
        if process.returncode or not ended:
            fail(f"{mode} {role} did not finish, see {os.path.relpath(os.path.join(folder, 'sta.log'), ROOT)}")
            continue
        found = parse(lines)
        if found is None:
            fail(f"{mode} {role}: results not found in the log")
            continue
        for row in found:
            rows.append([mode, role] + row)

    # Print the table
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    print()
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print()
    if args.estimated or args.clocks == "ideal":
        print(f"figures are estimates: clocks {args.clocks}, parasitics "
              + ("estimated from placement" if args.estimated else "extracted"), flush=True)

    if failures:
        print(f"FLAT {args.check.upper().replace('_', ' ')} FAILED: {len(failures)} failures", flush=True)
        sys.exit(1)
    print(f"FLAT {args.check.upper().replace('_', ' ')} PASSED", flush=True)


if __name__ == "__main__":
    main()
