#!/usr/bin/env python3
"""Antenna check of a layout with the kit's deck made stricter.

The partition's abstract carries no antenna data that the top's checks can
see inside the partition, and the kit's antenna deck counts a diode that only
a higher metal joins, so a net across the partition's edge can break the
antenna rule in the GDS while the router's check and sign-off's pass it. This
check writes a copy of the kit's antenna deck (libs.tech/klayout/tech/drc/
rule_decks/antenna.drc) in which no diode counts, runs it on the layout with
KLayout, and reads every ratio of its report.

A gate shape over ALLOW fails; one between the rule's RATIO and ALLOW is
listed as a note, since the stricter deck counts no diode at all.

usage:
  check_antenna_strict.py run GDS TOP WORKDIR [--threads N] [--ratio 200] [--allow 220]
  check_antenna_strict.py judge REPORT [--ratio 200] [--allow 220]

Exit 0 on PASS; 1 on FAIL, on a deck that no longer takes the edits, on a
KLayout error, or on a report that is missing or holds an unread value.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# The three edits: no diode counts in the ratio, and the deck's own folder is
# named, since the copy runs from elsewhere.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def fail(message):
    print(f"ANTENNA-STRICT FAIL: {message}")
    sys.exit(1)


def write_deck(workdir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"kit deck {source} not found")
    text = open(source).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"deck edit '{pattern}' matched {count} times, not once: the kit's deck changed")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"script_dir line matched {count} times, not once")
    deck = os.path.join(workdir, "antenna_strict.drc")
    with open(deck, "w") as out:
        out.write("# Written by scripts/check_antenna_strict.py from the kit's antenna.drc\n")
        out.write(text)
    return deck


def judge(report, ratio, allow):
    if not os.path.isfile(report):
        fail(f"report {report} not found")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} unreadable: {error}")
    items = root.find("items")
    if items is None:
        fail("report has no items section")
    groups = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        if values is None:
            fail(f"item of {category} has no values")
        worst = None
        place = None
        for value in values.findall("value"):
            text = value.text or ""
            number = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if number:
                try:
                    figure = float(number.group(2))
                except ValueError:
                    fail(f"unread value '{text}' in {category}")
                worst = figure if worst is None else max(worst, figure)
            elif text.startswith("polygon: (") or text.startswith("box: ("):
                if place is None:
                    first = re.match(r"\w+: \(([-0-9.]+),([-0-9.]+)", text)
                    if not first:
                        fail(f"unread shape '{text[:60]}' in {category}")
                    place = (float(first.group(1)), float(first.group(2)))
            elif text.startswith("[#has_diode]"):
                continue
            else:
                fail(f"unread value '{text[:60]}' in {category}")
        if worst is None or place is None:
            fail(f"item of {category} without a ratio or a shape")
        # One entry per gate shape, by its place to the nearest micron
        key = (round(place[0]), round(place[1]))
        previous = groups.get(key, (0.0, ""))
        if worst > previous[0]:
            groups[key] = (worst, category)
    over = {key: value for key, value in groups.items() if value[0] > allow}
    near = {key: value for key, value in groups.items() if ratio < value[0] <= allow}
    print(f"RESULT antenna strict gate shapes {len(groups)} over {allow:g}: {len(over)}, "
          f"between {ratio:g} and {allow:g}: {len(near)}")
    for (x, y), (worst, category) in sorted(groups.items(), key=lambda entry: -entry[1][0]):
        kind = "over" if worst > allow else "note"
        print(f"  {kind} ratio {worst:.1f} at ({x}, {y}) um, {category}")
    if over:
        print(f"ANTENNA-STRICT FAIL: {len(over)} gate shapes over {allow:g}")
        return 1
    print("ANTENNA-STRICT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["run", "judge"])
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--ratio", type=float, default=200.0)
    parser.add_argument("--allow", type=float, default=220.0)
    args = parser.parse_args()
    if args.mode == "judge":
        if len(args.paths) != 1:
            fail("judge takes one report")
        sys.exit(judge(args.paths[0], args.ratio, args.allow))
    if len(args.paths) != 3:
        fail("run takes GDS TOP WORKDIR")
    gds, top, workdir = args.paths
    if not os.path.isfile(gds):
        fail(f"layout {gds} not found")
    os.makedirs(workdir, exist_ok=True)
    deck = write_deck(workdir)
    report = os.path.abspath(os.path.join(workdir, "antenna_strict.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"topcell={top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(workdir, "antenna_strict.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"KLayout ended with {result.returncode}, see {workdir}/antenna_strict.log")
    sys.exit(judge(report, args.ratio, args.allow))


if __name__ == "__main__":
    main()
