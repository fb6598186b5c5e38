#!/usr/bin/env python3
# Flat timing and clock insertion tables

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import TableError, bullets, fail, list_table, number, paragraph, read_flat_report, replace_region  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TITLE = "FLAT TABLES"
MODES = ["func", "scan_shift"]
CORNERS = ["slow", "fast"]
OWNERS = ["u_partition_0", "u_partition_1", "u_partition_2", "u_partition_3", "top"]
# Limits of the specification, section Clocking
MAX_INSERTION = 5.1
MAX_SKEW = 0.7


def slack_cell(entry):
    if entry is None:
        return "no path"
    worst, tns, count = entry
    return f"{worst:.3f} ({tns:.3f}, {count})"


def main():
    parser = argparse.ArgumentParser(description="Write the flat timing and clock insertion tables.")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "flat", "report"),
                        help="folder of the flat report sessions (MODE/CORNER/report.txt)")
    parser.add_argument("--runs", required=True, help="the runs whose netlists and parasitics were read")
    parser.add_argument("--doc", help="write the tables into this document")
    args = parser.parse_args()

    reports = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.flat, mode, corner, "report.txt")
                print(f"reading {os.path.relpath(path, ROOT)}", flush=True)
                reports[mode, corner] = read_flat_report(path)
    except TableError as error:
        fail(TITLE, str(error))

    # Slack by mode, corner and clock pair
    timing_rows = []
    pairs = [("clk", "clk"), ("ring_clk", "ring_clk"), ("ring_clk", "clk"), ("clk", "ring_clk")]
    for (mode, corner), report in reports.items():
        slacks = {}
        for launch, capture, check, worst, tns, count, _, _ in report["SLACK"]:
            slacks[launch, capture, check] = None if worst is None else (float(worst), float(tns), int(count))
        for launch, capture in pairs:
            if (launch, capture, "setup") not in slacks or (launch, capture, "hold") not in slacks:
                fail(TITLE, f"{mode} {corner}: no slack from {launch} to {capture}")
            label = f"``{launch}``" if launch == capture else f"``{launch}`` to ``{capture}``"
            timing_rows.append([mode, corner, label, slack_cell(slacks[launch, capture, "setup"]),
                                slack_cell(slacks[launch, capture, "hold"])])
        print(f"  {mode} {corner}: clk setup {slack_cell(slacks['clk', 'clk', 'setup'])}, hold "
              f"{slack_cell(slacks['clk', 'clk', 'hold'])}", flush=True)

    # Insertion delay and skew by owner
    insertion_rows = []
    over = []
    for corner in CORNERS:
        report = reports["func", corner]
        at_pin = {owner: number(value) for clock, owner, value in report["CLOCK_PIN"] if clock == "clk"}
        found = {(clock, owner): row for clock, owner, *row in report["INSERTION"]}
        for clock in ("clk", "ring_clk"):
            owners = [owner for owner in OWNERS if (clock, owner) in found]
            if clock == "clk" and owners != OWNERS:
                fail(TITLE, f"func {corner}: clk insertion found at {owners} only")

            # Add the whole block, whose least late arrival is the least of its groups'
            if len(owners) > 1:
                groups = [found[clock, owner] for owner in owners]
                pins = sum(int(group[0]) for group in groups)
                early = min(number(group[1]) for group in groups)
                late = max(number(group[2]) for group in groups)
                mean = sum(int(group[0]) * number(group[3]) for group in groups) / pins
                least_late = min(number(group[2]) - number(group[4]) for group in groups)
                found[clock, "whole block"] = (str(pins), str(early), str(late), str(mean), str(late - least_late), "", "")
                owners.append("whole block")
            for owner in owners:
                pins, early, late, mean, skew, _, _ = found[clock, owner]
                late, skew = number(late), number(skew)
                insertion_rows.append([corner, f"``{clock}``", owner, pins, f"{number(early):.3f}", f"{late:.3f}",
                                       f"{number(mean):.3f}", f"{skew:.3f}",
                                       f"{at_pin[owner]:.3f}" if owner in at_pin else ""])
                if corner == "slow" and late > MAX_INSERTION:
                    over.append(f"``{clock}`` at {owner} reaches {late:.3f} ns at slow, over {MAX_INSERTION} ns")
                if skew > MAX_SKEW:
                    over.append(f"``{clock}`` at {owner} has {skew:.3f} ns of skew at {corner}, over {MAX_SKEW} ns")
    for message in over:
        print(f"OVER  {message}", flush=True)

    source_text = paragraph(f"Written by ``scripts/flat_tables.py`` from ``scripts/flat_sessions.py report`` on the netlists "
                   f"and parasitics of {args.runs}.")
    tables = {
        "flat_timing": list_table(["Mode", "Corner", "Clocks", "Setup WNS (TNS, endpoints)",
                                   "Hold WNS (TNS, endpoints)"], timing_rows),
        "clock_insertion": list_table(["Corner", "Clock", "Registers of", "Sinks", "Min (ns)", "Max (ns)",
                                       "Mean (ns)", "Skew (ns)", "At partition pin (ns)"], insertion_rows),
    }
    if over:
        tables["clock_insertion"] += "\n\nOver the limits of the specification:\n\n" + bullets(
            message[0].upper() + message[1:] + "." for message in over)
    try:
        if args.doc:
            for name, table in tables.items():
                replace_region(args.doc, name, source_text + "\n\n" + table)
    except TableError as error:
        fail(TITLE, str(error))
    if not args.doc:
        for name, table in tables.items():
            print(f"\n{name}\n{table}")
    print(f"FLAT TABLES WRITTEN: {len(over)} figures over the clock limits", flush=True)


if __name__ == "__main__":
    main()
