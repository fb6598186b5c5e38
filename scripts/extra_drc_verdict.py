#!/usr/bin/env python3
"""Read the drc check of a sign-off run made with --only drc and no --release.

Passes only when the report exists, its drc check passed, and no note says
that the kit's extra rules were left out. Anything else, a missing key
included, fails.
"""
import json
import sys


def main(paths):
    failed = False
    for path in paths:
        try:
            with open(path) as f:
                drc = json.load(f)["checks"]["drc"]
            status = drc["status"]
            notes = drc.get("notes", [])
            deck = [i["text"] for i in drc["items"] if i["name"] == "deck"]
        except (OSError, ValueError, KeyError, TypeError) as e:
            print(f"{path}: FAIL, unreadable drc check ({e!r})")
            failed = True
            continue
        left_out = [n for n in notes if "extra rules were not run" in n]
        if status != "pass" or left_out or not deck:
            why = left_out[0] if left_out else (f"status {status}" if status != "pass" else "no deck item")
            print(f"{path}: FAIL, {why}")
            failed = True
        else:
            print(f"{path}: pass, {deck[0]}")
    print("EXTRA DRC " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: extra_drc_verdict.py REPORT.json ...")
    sys.exit(main(sys.argv[1:]))
