#!/usr/bin/env python3
"""Write a mutated copy of one RTL module for a formal proof."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL file holding the module")
    parser.add_argument("output", help="file to write")
    parser.add_argument("--module", required=True, help="module to copy")
    parser.add_argument("--name", required=True, help="name of the mutated module")
    parser.add_argument("--replace", nargs=2, action="append", required=True, metavar=("OLD", "NEW"),
                        help="text to replace, which must occur exactly once, and its replacement")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # Rename the module so that both versions can be read together
    text, count = re.subn(rf"^module {arguments.module}\b", f"module {arguments.name}", text, flags=re.M)
    if count != 1:
        print(f"mutate: no module {arguments.module} in {arguments.source}")
        return 1

    # Refuse a pattern that the RTL no longer holds
    for old, new in arguments.replace:
        count = text.count(old)
        if count != 1:
            print(f"mutate: '{old}' occurs {count} times in {arguments.source}, expected once")
            return 1
        text = text.replace(old, new)

    with open(arguments.output, "w") as handle:
        handle.write(f"// Written by formal/mutate.py from {arguments.source}\n")
        handle.write(text)
    print(f"mutate: {arguments.name} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
