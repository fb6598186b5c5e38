#!/usr/bin/env python3
# Static IR drop of each level

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import TableError, list_table, paragraph, replace_region  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["bpf_partition", "bpf_top"]
DROP = re.compile(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+) \((\S+), (\S+)\)$")
# The block's limit, shared out between the levels because their drops add
BLOCK_LIMIT_PCT = 3.0


def fail(message):
    print(f"IR DROP FIGURES FAILED: {message}", flush=True)
    sys.exit(1)


def read_level(path):
    """Drop of each rail from the ir check of one sign-off report."""
    if not os.path.exists(path):
        fail(f"no sign-off report at {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({check.get('status')})")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: {item.get('name')} not understood: {item.get('text')!r}")
        percent, limit, millivolts, instance, x, y = match.groups()
        rails[item["name"].split("/", 1)[1]] = {
            "percent": float(percent), "limit": float(limit), "mv": float(millivolts),
            "instance": instance, "at": (float(x), float(y)), "status": item.get("status")}
    if not rails:
        fail(f"{path}: the ir check lists no rail")
    return report.get("name", "?"), rails, check.get("notes", [])


def main():
    parser = argparse.ArgumentParser(description="Print the static IR drop of each level from its sign-off report.")
    parser.add_argument("--report", action="append", metavar="LEVEL=PATH",
                        help="sign-off report of a level (default build/signoff_runs/LEVEL/report.json)")
    parser.add_argument("--runs", help="the runs that the reports judged, for the document")
    parser.add_argument("--doc", help="write the table into this document")
    args = parser.parse_args()
    if args.doc and not args.runs:
        fail("--doc needs --runs")

    paths = {level: os.path.join(ROOT, "build", "signoff_runs", level, "report.json") for level in LEVELS}
    for entry in args.report or []:
        level, _, path = entry.partition("=")
        if level not in paths or not path:
            fail(f"--report {entry}: give LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        paths[level] = path

    # Read each level's rails
    levels = {}
    for level in LEVELS:
        print(f"reading {os.path.relpath(paths[level], ROOT)}", flush=True)
        name, rails, notes = read_level(paths[level])
        # A configuration of an ECO on a level is named after the level
        if name != level and not name.startswith(f"{level}_eco"):
            fail(f"{paths[level]} is the report of {name}, not {level}")
        levels[level] = rails
        for note in notes:
            print(f"  {note}", flush=True)

    # Print the rails and each level's worst
    print()
    print(f"{'Level':14s} {'Rail':5s} {'Drop (%)':>9s} {'Limit (%)':>9s} {'Drop (mV)':>9s}  Worst instance (x, y in um)")
    over = []
    rows = []
    for level in LEVELS:
        for rail, drop in sorted(levels[level].items()):
            x, y = drop["at"]
            print(f"{level:14s} {rail:5s} {drop['percent']:9.3f} {drop['limit']:9.1f} {drop['mv']:9.2f}  "
                  f"{drop['instance']} ({x:.1f}, {y:.1f})")
            rows.append([level, f"``{rail}``", f"{drop['percent']:.3f}", f"{drop['limit']:.1f}", f"{drop['mv']:.2f}",
                         f"``{drop['instance']}`` ({x:.1f}, {y:.1f})"])
            if drop["percent"] > drop["limit"]:
                over.append(f"{level} {rail} {drop['percent']:.3f} % over its share of {drop['limit']} %")
    print()
    total = {}
    for level in LEVELS:
        rail, drop = max(levels[level].items(), key=lambda item: item[1]["percent"])
        print(f"FIGURE {level} {drop['percent']:.2f} % ({drop['mv']:.2f} mV) on {rail} at {drop['instance']}")
        for rail, drop in levels[level].items():
            total[rail] = total.get(rail, 0.0) + drop["percent"]
    for rail, percent in sorted(total.items()):
        print(f"FIGURE both levels {rail} {percent:.2f} % (limit {BLOCK_LIMIT_PCT} %)")
        if percent > BLOCK_LIMIT_PCT:
            over.append(f"{rail} {percent:.3f} % through both levels, over {BLOCK_LIMIT_PCT} %")

    if args.doc:
        sums = " and ".join(f"``{rail}`` {percent:.2f}%" for rail, percent in sorted(total.items()))
        table = list_table(["Level", "Rail", "Drop (%)", "Limit (%)", "Drop (mV)", "Worst instance (x, y in um)"], rows)
        text = paragraph(f"Written by ``scripts/ir_drop_figures.py`` from the ``ir`` check of the sign-off reports of "
                f"{args.runs}.")
        try:
            replace_region(args.doc, "ir_drop", text + "\n\n" + table + "\n\n"
                           + paragraph(f"Added up through both levels, the drop is at most {sums}, "
                                       f"against {BLOCK_LIMIT_PCT:.0f}%."))
        except TableError as error:
            fail(str(error))

    for message in over:
        print(f"FAIL  {message}")
    if over:
        fail(f"{len(over)} drops over their limits")
    print("IR DROP FIGURES PASSED")


if __name__ == "__main__":
    main()
