#!/usr/bin/env python3
# Partition port budgets against the flat measurement

import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import TableError, bullets, fail, list_table, number, paragraph, read_flat_report, replace_region  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TITLE = "PORT BUDGETS"
INSTANCES = [f"u_partition_{index}" for index in range(4)]
# Groups in table order, with the mode whose sessions time them
GROUPS = [("pix", "func"), ("fmw", "func"), ("fmr", "func"), ("fetch", "func"), ("load", "func"),
          ("plane", "func"), ("frame", "func"), ("wr_idle", "func"), ("err_in", "func"), ("err_out", "func"),
          ("rst_n", "func"), ("scan", "scan_shift")]
# Tied or held by case analysis in both modes, so never timed
CONSTANT_GROUPS = {"scan_control", "first_partition"}
# The specification's skew limit, which a margin must at least keep
SKEW_BUDGET = 0.7


def read_sdc(path):
    """Budgets of the partition SDC as a function of port, direction and mode."""
    if not os.path.exists(path):
        fail(TITLE, f"no constraints at {path}")
    sets = {"[all_inputs]": ("in", None, set()), "[all_outputs]": ("out", None, set())}
    delays = []
    period = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for index, line in enumerate(lines, 1):
        text = line.strip()
        match = re.fullmatch(r'set period \[expr \{\$mode eq "scan_shift" \? ([0-9.]+) : ([0-9.]+)\}\]', text)
        if match:
            period = {"scan_shift": float(match.group(1)), "func": float(match.group(2))}
            continue
        match = re.fullmatch(r"set (\w+) \[delete_from_list (\$\w+|\[all_inputs\]|\[all_outputs\]) "
                             r"\[get_ports \{?([^}\]]+)\}?\]\]", text)
        if match:
            name, base, patterns = match.groups()
            if base not in sets:
                fail(TITLE, f"{path} line {index}: {base} is not defined before")
            direction, _, _ = sets[base]
            sets["$" + name] = (direction, base, set(patterns.split()))
            continue
        if not text.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$outside -(max|min) "
                             r"([0-9.]+|\[expr \{[0-9.]+ \* \$period\}\]) "
                             r"(\$\w+|\[get_ports \{?[^}\]]+\}?\])", text)
        if not match:
            fail(TITLE, f"{path} line {index} not understood: {text}")
        direction, side, value, target = match.groups()
        if target.startswith("$") and target not in sets:
            fail(TITLE, f"{path} line {index}: {target} is not defined before")
        delays.append(("in" if direction == "input" else "out", side, value, target, index))
    if period is None or not delays:
        fail(TITLE, f"{path} has no period or no port delays")

    def member(target, port, direction):
        if target.startswith("[get_ports"):
            patterns = re.fullmatch(r"\[get_ports \{?([^}\]]+)\}?\]", target).group(1).split()
            return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)
        kind, base, removed = sets[target]
        if kind != direction or any(fnmatch.fnmatchcase(port, pattern) for pattern in removed):
            return False
        return base is None or member(base, port, direction)

    def budget(port, direction, side, mode):
        found = None
        for kind, delay_side, value, target, _ in delays:
            if kind == direction and delay_side == side and member(target, port, direction):
                match = re.fullmatch(r"\[expr \{([0-9.]+) \* \$period\}\]", value)
                found = float(match.group(1)) * period[mode] if match else float(value)
        return found

    return budget


def read_toml(path):
    """Budgets of the [[timing.port]] entries as a function of port, direction and mode."""
    if not os.path.exists(path):
        fail(TITLE, f"no sign-off configuration at {path}")
    with open(path, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    if not entries:
        fail(TITLE, f"{path} has no [[timing.port]] entry")

    def budget(port, direction, side, mode):
        key = "input_ns" if direction == "in" else "output_ns"
        matches = [entry for entry in entries if key in entry and mode in entry.get("modes", [])
                   and fnmatch.fnmatchcase(port, entry["name"])]
        named = [entry for entry in matches if entry["name"] != "*"]
        chosen = (named or matches)[-1:] if matches else []
        if not chosen:
            return None
        return chosen[0][key][0 if side == "min" else 1]

    return budget


def figure(value, digits=2):
    return "none" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the partition port budgets with the flat measurement.")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "flat", "report"),
                        help="folder of the flat report sessions (MODE/CORNER/report.txt)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "bpf_partition.sdc"))
    parser.add_argument("--toml", default=os.path.join(ROOT, "signoff", "bpf_partition.toml"))
    parser.add_argument("--runs", required=True, help="the runs whose netlists and parasitics were read")
    parser.add_argument("--doc", help="write the tables into this document")
    parser.add_argument("--summary", help="write the summary table into this document")
    args = parser.parse_args()

    sdc_budget = read_sdc(args.sdc)
    toml_budget = read_toml(args.toml)
    print(f"read budgets from {os.path.relpath(args.sdc, ROOT)} and {os.path.relpath(args.toml, ROOT)}", flush=True)

    # Read the sessions: setup at slow, hold at fast
    reports = {}
    try:
        for mode in ("func", "scan_shift"):
            for corner in ("slow", "fast"):
                path = os.path.join(args.flat, mode, corner, "report.txt")
                print(f"reading {os.path.relpath(path, ROOT)}", flush=True)
                reports[mode, corner] = read_flat_report(path)
    except TableError as error:
        fail(TITLE, str(error))

    ports = {}
    for (mode, corner), report in reports.items():
        for instance, port, group, direction, setup, hold, load, driver, hop in report["PORT"]:
            if group not in CONSTANT_GROUPS and group not in dict(GROUPS):
                fail(TITLE, f"port {port} is in group {group}, which has no row")
            ports.setdefault((mode, corner), []).append({
                "instance": instance, "port": port, "group": group, "direction": direction,
                "setup": number(setup), "hold": number(hold), "hop": number(hop)})
    for key in reports:
        found = {entry["instance"] for entry in ports.get(key, [])}
        if found != set(INSTANCES):
            fail(TITLE, f"{key[0]} {key[1]} reports partitions {sorted(found)}, not {INSTANCES}")
    splits = {}
    for (mode, corner), report in reports.items():
        for instance, group, check, port, clock, data, register in report["SPLIT"]:
            splits[mode, corner, instance, group, check, port] = (number(clock), number(data), register)

    # Find the worst of each group, direction and instance
    setup_rows, hold_rows, split_rows, summary_rows, findings = [], [], [], [], []
    for group, mode in GROUPS:
        for direction in ("in", "out"):
            members = [entry for entry in ports[mode, "slow"] if entry["group"] == group and entry["direction"] == direction]
            if not members:
                continue
            names = sorted({entry["port"] for entry in members})
            budgets = {}
            for side in ("max", "min"):
                sdc = {sdc_budget(name, direction, side, mode) for name in names}
                toml = {toml_budget(name, direction, side, mode) for name in names}
                if len(sdc) != 1 or None in sdc:
                    fail(TITLE, f"{group} {direction}: the SDC gives {sorted(sdc, key=str)} as {side} budget")
                budgets["sdc", side] = sdc.pop()
                budgets["toml", side] = toml.pop() if len(toml) == 1 else None
            label = f"``{group}`` {'input' if direction == 'in' else 'output'}"
            if budgets["toml", "max"] != budgets["sdc", "max"] or budgets["toml", "min"] != budgets["sdc", "min"]:
                findings.append(f"{label}: the sign-off configuration gives {figure(budgets['toml', 'max'])} ns "
                                f"and the SDC {figure(budgets['sdc', 'max'])} ns as the budget in {mode}.")

            for check, corner, side in (("setup", "slow", "max"), ("hold", "fast", "min")):
                budget = budgets["sdc", side]
                worst = {}
                for instance in INSTANCES:
                    values = [(entry[check], entry["port"]) for entry in ports[mode, corner]
                              if entry["group"] == group and entry["direction"] == direction
                              and entry["instance"] == instance and entry[check] is not None]
                    if values:
                        worst[instance] = max(values) if check == "setup" else min(values)
                if not worst:
                    row = [label, figure(budget), "", "", "", "", "not timed"]
                    (setup_rows if check == "setup" else hold_rows).append(row)
                    continue
                margins = {instance: (budget - value if check == "setup" else value - budget)
                           for instance, (value, _) in worst.items()}
                least = min(margins, key=margins.get)
                row = [label, figure(budget)] + [figure(worst[instance][0]) if instance in worst else "none"
                                                 for instance in INSTANCES] + [f"{margins[least]:.2f}"]
                (setup_rows if check == "setup" else hold_rows).append(row)
                value, port = worst[least]
                key = (mode, corner, least, group, check, port)
                # Ports of one group often tie, and the report splits the first it met.
                if key not in splits:
                    tied = [entry["port"] for entry in ports[mode, corner]
                            if entry["group"] == group and entry["direction"] == direction
                            and entry["instance"] == least and entry[check] == value
                            and (mode, corner, least, group, check, entry["port"]) in splits]
                    if tied:
                        port = tied[0]
                        key = (mode, corner, least, group, check, port)
                if key not in splits:
                    fail(TITLE, f"no split of {port} of {least} at {check} in {mode}")
                clock, data, register = splits[key]
                split_rows.append([label, check, least, f"``{port}``", figure(value), figure(clock) if clock is not None else "",
                                   figure(data) if data is not None else "",
                                   f"``{register}``" if register else "top port"])
                if margins[least] < 0:
                    findings.append(f"{label}, {check} in {mode}: the outside takes {value:.2f} ns at ``{port}`` of "
                                    f"{least}, against a budget of {budget:.2f} ns ({margins[least]:.2f} ns).")
                elif margins[least] < SKEW_BUDGET:
                    findings.append(f"{label}, {check} in {mode}: {margins[least]:.2f} ns of margin at ``{port}`` "
                                    f"of {least}, less than the {SKEW_BUDGET} ns skew budget.")
                summary_rows.append([label, check, figure(budget), f"{value:.2f} ({least})", f"{margins[least]:.2f}"])

    # Time the error hop between neighbours
    hop_rows = []
    for index in range(3):
        source, target = INSTANCES[index], INSTANCES[index + 1]
        hops = [entry["hop"] for entry in ports["func", "slow"]
                if entry["instance"] == source and entry["group"] == "err_out" and entry["hop"] is not None]
        outs = [entry["setup"] for entry in ports["func", "slow"]
                if entry["instance"] == source and entry["group"] == "err_out" and entry["setup"] is not None]
        ins = [entry["setup"] for entry in ports["func", "slow"]
               if entry["instance"] == target and entry["group"] == "err_in" and entry["setup"] is not None]
        if not hops or not outs or not ins:
            fail(TITLE, f"no error hop timed from {source} to {target}")
        hop_rows.append([f"{source} to {target}", f"{max(hops):.3f}", f"{max(outs):.2f}", f"{max(ins):.2f}"])

    # Write or print
    source_text = paragraph(f"Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists "
                   f"and parasitics of {args.runs}, with the budgets of ``constraints/bpf_partition.sdc`` and "
                   f"``signoff/bpf_partition.toml``.")
    instance_header = [name.replace("u_partition_", "Partition ") for name in INSTANCES]
    tables = {
        "budget_setup": list_table(["Group", "Budget (ns)"] + instance_header + ["Least margin (ns)"], setup_rows),
        "budget_hold": list_table(["Group", "Budget (ns)"] + instance_header + ["Least margin (ns)"], hold_rows),
        "budget_split": list_table(["Group", "Check", "Instance", "Port", "Outside (ns)", "Clock (ns)",
                                    "Data (ns)", "Top register or port"], split_rows),
        "budget_hop": list_table(["Neighbours", "Hop (ns)", "err_out outside (ns)", "err_in outside (ns)"], hop_rows),
        "budget_findings": bullets(findings) if findings else "No group is a finding.",
    }
    summary = list_table(["Group", "Check", "Budget (ns)", "Worst outside (ns)", "Margin (ns)"], summary_rows)
    for finding in findings:
        print(f"FINDING  {finding}", flush=True)
    try:
        if args.doc:
            for name, table in tables.items():
                replace_region(args.doc, name, source_text + "\n\n" + table)
        if args.summary:
            replace_region(args.summary, "port_budgets_summary", source_text + "\n\n" + summary)
    except TableError as error:
        fail(TITLE, str(error))
    if not args.doc and not args.summary:
        for name, table in tables.items():
            print(f"\n{name}\n{table}")
    print(f"PORT BUDGETS WRITTEN: {len(findings)} findings", flush=True)


if __name__ == "__main__":
    main()
