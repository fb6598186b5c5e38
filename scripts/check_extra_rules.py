#!/usr/bin/env python3
"""The kit's extra DRC rules on a layout, in KLayout's deep mode.

Sign-off runs the kit's full deck (libs.tech/klayout/tech/drc/rule_decks/
sg13g2_maximal.drc) in flat mode, which is the judgement (make
signoff-extra-drc). With the partitions inside the top, that grew past the
memory of the machine and was killed. This check runs the same deck
unchanged in deep mode, which keeps the layout's hierarchy, on a whole top,
as a quicker own look, and fails on any marker.

usage:
  check_extra_rules.py run GDS TOP WORKDIR [--threads N]
  check_extra_rules.py judge REPORT

Exit 0 on PASS; 1 on a marker, on a KLayout error, or on a report that is
missing or cannot be read.
"""

import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET


def fail(message):
    print(f"EXTRA RULES FAIL: {message}", flush=True)
    sys.exit(1)


def judge(report):
    if not os.path.isfile(report):
        fail(f"report {report} not found")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} unreadable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("report has no categories or items section")
    rules = len(categories.findall("category"))
    if rules == 0:
        fail("report lists no rule, so the deck did not run")
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] = counts.get(category, 0) + 1
    print(f"RESULT extra rules: {rules} rules, {sum(counts.values())} markers", flush=True)
    for category, count in sorted(counts.items()):
        print(f"  {category}: {count}")
    if counts:
        print(f"EXTRA RULES FAIL: {sum(counts.values())} markers on {len(counts)} rules")
        return 1
    print("EXTRA RULES PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["run", "judge"])
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.mode == "judge":
        if len(args.paths) != 1:
            fail("judge takes one report")
        sys.exit(judge(args.paths[0]))
    if len(args.paths) != 3:
        fail("run takes GDS TOP WORKDIR")
    gds, top, workdir = args.paths
    if not os.path.isfile(gds):
        fail(f"layout {gds} not found")
    deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
    if not os.path.isfile(deck):
        fail(f"kit deck {deck} not found")
    os.makedirs(workdir, exist_ok=True)
    report = os.path.abspath(os.path.join(workdir, "extra_rules.lyrdb"))
    log = os.path.abspath(os.path.join(workdir, "extra_rules.log"))
    if os.path.exists(report):
        os.remove(report)

    # Run the deck as sign-off does, but in deep mode
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"report={report}",
               "-rd", f"topcell={top}", "-rd", f"top_cell={top}", "-rd", "run_mode=deep",
               "-rd", f"threads={args.threads}", "-rd", f"thr={args.threads}", "-rd", "no_recommended=false",
               "-rd", f"log={log}"]
    print(f"running the kit's extra rules in deep mode on {gds} ({args.threads} threads)", flush=True)
    start = time.time()
    with open(os.path.join(workdir, "klayout.out"), "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    print(f"KLayout ended with {result.returncode} after {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode}; see {workdir}/klayout.out")
    sys.exit(judge(report))


if __name__ == "__main__":
    main()
