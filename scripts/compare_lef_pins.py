#!/usr/bin/env python3
# LEF pin comparison

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}", flush=True)


def read_pins(path, macro):
    """Each pin's LEF text inside one macro, by pin name."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"LEF PINS FAILED: {error}")
        sys.exit(1)
    pins = {}
    inside = False
    current = None
    for line in lines:
        text = line.strip()
        if re.match(rf"MACRO\s+{re.escape(macro)}$", text):
            inside = True
        elif inside and re.match(rf"END\s+{re.escape(macro)}$", text):
            inside = False
        elif inside and current is None and (match := re.match(r"PIN\s+(\S+)$", text)):
            current = match.group(1)
            pins[current] = []
        elif inside and current is not None:
            if re.match(rf"END\s+{re.escape(current)}$", text):
                current = None
            else:
                pins[current].append(re.sub(r"\s+", " ", text))
    if not pins:
        print(f"LEF PINS FAILED: {path} has no pins of macro {macro}")
        sys.exit(1)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Hold a macro's LEF pins to those of a reference LEF.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="bpf_top")
    parser.add_argument("--geometry", action="store_true",
                        help="compare direction, use and shapes only, and count antenna changes apart")
    args = parser.parse_args()

    print(f"reading {args.reference} and {args.candidate}", flush=True)
    reference = read_pins(args.reference, args.macro)
    candidate = read_pins(args.candidate, args.macro)

    # Set the antenna data apart
    # They follow the cells at each port, so a rebuilt block changes them while
    # its pins stay where they were.
    antenna_changes = 0
    if args.geometry:
        for pins in (reference, candidate):
            for name, lines in pins.items():
                pins[name] = [line for line in lines if not line.startswith("ANTENNA")]
        full_reference = read_pins(args.reference, args.macro)
        full_candidate = read_pins(args.candidate, args.macro)
        antenna_changes = sum(1 for name in full_reference
                              if name in full_candidate and full_reference[name] != full_candidate[name])
    failures = 0
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            fail(f"pin {name} is missing")
            failures += 1
        elif name not in reference:
            fail(f"pin {name} is new")
            failures += 1
        elif reference[name] != candidate[name]:
            changed = [line for line in candidate[name] if line not in reference[name]]
            fail(f"pin {name} differs: {changed[0] if changed else 'lines removed'}")
            failures += 1
    print(f"{len(reference)} pins in the reference, {len(candidate)} in the candidate, {failures} differing")
    if args.geometry:
        print(f"note: antenna data differ on {antenna_changes} pins, shapes aside")
    if failures:
        print("LEF PINS FAILED")
        sys.exit(1)
    print("LEF PINS EQUAL")


if __name__ == "__main__":
    main()
