# Generated tables in the documents

import os
import sys
import textwrap


class TableError(Exception):
    pass


def list_table(header, rows, widths=None):
    """An RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines)


def paragraph(text):
    """Text wrapped to the documents' width."""
    return textwrap.fill(text, 95)


def bullets(items):
    return "\n".join(textwrap.fill(item, 95, initial_indent="- ", subsequent_indent="  ") for item in items)


def replace_region(path, name, body):
    """Put body between the document's marks of table name."""
    if not os.path.exists(path):
        raise TableError(f"no document at {path}")
    with open(path) as stream:
        lines = stream.read().split("\n")
    begin = [index for index, line in enumerate(lines) if line == f".. begin generated table {name}"]
    end = [index for index, line in enumerate(lines) if line == f".. end generated table {name}"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise TableError(f"{path} has no single region for table {name}")
    lines[begin[0] + 1:end[0]] = ["", body.rstrip("\n"), ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"wrote table {name} into {path}", flush=True)


def fail(title, message):
    print(f"{title} FAILED: {message}", flush=True)
    sys.exit(1)


# Lines of a flat report, written by scripts/flat_report.tcl
NUMBER = r"(-?[0-9.]+|none)"
REPORT_LINES = {
    "CLOCK": rf"CLOCK (\S+) period {NUMBER} setup_uncertainty {NUMBER} hold_uncertainty {NUMBER}",
    "TIMING": rf"TIMING all setup {NUMBER} {NUMBER} hold {NUMBER} {NUMBER}",
    "SLACK": rf"SLACK (\S+) (\S+) (setup|hold) (?:none|{NUMBER} {NUMBER} (\d+) (\S+) (\S+))",
    "INSERTION": rf"INSERTION (\S+) (\S+) pins (\d+) min {NUMBER} max {NUMBER} mean {NUMBER} skew {NUMBER} "
                 r"earliest (\S+) latest (\S+)",
    "CLOCK_PIN": rf"CLOCK_PIN (\S+) (\S+) {NUMBER}",
    "PORT": rf"PORT (\S+) (\S+) (\S+) (in|out) (?:none|setup {NUMBER} hold {NUMBER} (?:load (\S+)|driver (\S+) hop {NUMBER}))",
    "SPLIT": rf"SPLIT (\S+) (\S+) (setup|hold) (\S+) (?:none|(?:from|to) port|clock {NUMBER} data {NUMBER} (?:from|to) (\S+))",
    "END": r"END",
}


def number(text):
    return None if text in (None, "none") else float(text)


def read_flat_report(path):
    """Every line of one session's report, by kind, as tuples of fields."""
    import re
    if not os.path.exists(path):
        raise TableError(f"no flat report at {path}")
    found = {kind: [] for kind in REPORT_LINES}
    with open(path) as stream:
        for number_of_line, line in enumerate(stream.read().splitlines(), 1):
            if not line or line.startswith("#"):
                continue
            kind = line.split()[0]
            match = re.fullmatch(REPORT_LINES[kind], line) if kind in REPORT_LINES else None
            if not match:
                raise TableError(f"{path} line {number_of_line} not understood: {line}")
            found[kind].append(match.groups())
    if len(found["END"]) != 1:
        raise TableError(f"{path} is cut short (no END line)")
    if not found["CLOCK"] or not found["TIMING"]:
        raise TableError(f"{path} has no CLOCK or TIMING line")
    return found
