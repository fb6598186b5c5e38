# Pin order of both levels from their final databases

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import TableError, fail, list_table, paragraph, replace_region  # noqa: E402

import odb  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TITLE = "PIN ORDER"
EDGES = ["north", "east", "south", "west"]

# Why each group stands where it does, first match wins
REASONS = {
    "bpf_partition": [
        ("fmw_*", "north", "Write queue toward the frame-memory arbiter in the top's north strip."),
        ("fmr_*", "north", "Read requests and the shared read bus from the arbiter in the north strip, "
                           "beside the upper region that holds the prefetcher and the queues."),
        ("err_in*", "west", "Diffuser error from the western neighbour, on Metal3 in the middle SRAM channel "
                            "at the heights of err_out, so the hop across the 40 um channel is straight."),
        ("err_out*", "east", "Diffuser error to the eastern neighbour, at the heights of err_in."),
        ("plane_*", "south", "Plane slice to the top's DMD registers in the south strip, under the plane reader."),
        ("pix_*", "south", "Pixels from the video stations in the south strip."),
        ("load_*", "south", "Loads from the reset sequencer in the south strip."),
        ("fetch_*", "south", "Fetches from the reset sequencer in the south strip."),
        ("frame_*", "south", "Frame controls from the sequencer stations in the south strip."),
        ("wr_idle", "south", "Write status to the sequencer stations in the south strip."),
        ("first_partition", "south", "Tie from the top, beside the south-edge controls."),
        ("clk", "south", "Clock from the top tree, which runs in the south strip."),
        ("rst_n", "south", "Reset from the top's partition reset stage in the south strip."),
        ("scan_*", "south", "Scan chains, fed through the south strip from the top's west edge."),
    ],
    "bpf_top": [
        ("dmd_data*", "south", "Each 40-bit slice leaves the south edge under its own partition, toward the PHY."),
        ("dmd_*", "south", "DMD controls within 300 um of the centre, beside the DMD port and the sequencer."),
        ("clk", "south", "Clock at the centre of the south edge, so that the tree is balanced east and west."),
        ("rst_n", "south", "Reset at the centre of the south edge, beside clk."),
        ("fm_*", "north", "Frame-memory ports within 1,000 um of the centre, beside the arbiter in the north strip."),
        ("vid_*", "west", "Video beside the south strip, because partition 0 stands 5 um from the west edge "
                          "and leaves no way to the strip along it."),
        ("scan_*", "west", "Scan beside the south strip, with video."),
        ("ring_*", "west", "Register ring above the partition row, beside the north strip."),
    ],
}


def read_pins(path):
    """Signal pins of a final database with their edge, layer and centre in um."""
    if not os.path.exists(path):
        fail(TITLE, f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(TITLE, f"{path} holds no block")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(TITLE, f"{block.getName()} pin {bterm.getName()} has {len(boxes)} shapes, not one")
        box = boxes[0]
        if box.xMin() <= die.xMin():
            edge = "west"
        elif box.xMax() >= die.xMax():
            edge = "east"
        elif box.yMin() <= die.yMin():
            edge = "south"
        elif box.yMax() >= die.yMax():
            edge = "north"
        else:
            fail(TITLE, f"{block.getName()} pin {bterm.getName()} is on no edge")
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        pins.append({"name": bterm.getName(), "edge": edge, "layer": box.getTechLayer().getName(),
                     "offset": x if edge in ("north", "south") else y})
    if not pins:
        fail(TITLE, f"{path} has no signal pins")
    return block.getName(), (die.dx() / units, die.dy() / units), pins


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    """Bits in pin order, with runs of neighbouring indices as ranges."""
    parts = []
    start = 0
    while start < len(bits):
        end = start
        step = bits[start + 1] - bits[start] if start + 1 < len(bits) else 0
        if abs(step) == 1:
            while end + 1 < len(bits) and bits[end + 1] - bits[end] == step:
                end += 1
        parts.append(str(bits[start]) if end == start else f"{bits[start]}:{bits[end]}")
        start = end + 1
    return ", ".join(parts)


def runs_of(pins):
    """Neighbouring pins of one bus or one scalar, in order along the edge."""
    runs = []
    for pin in sorted(pins, key=lambda pin: pin["offset"]):
        base, bit = split_name(pin["name"])
        if runs and runs[-1]["base"] == base and bit is not None and runs[-1]["bits"] and runs[-1]["layer"] == pin["layer"]:
            runs[-1]["bits"].append(bit)
            runs[-1]["last"] = pin["offset"]
            continue
        runs.append({"base": base, "bits": [] if bit is None else [bit], "layer": pin["layer"],
                     "first": pin["offset"], "last": pin["offset"]})
    return runs


def reason_of(level, name, edge):
    for pattern, expected, reason in REASONS[level]:
        if fnmatch.fnmatchcase(name, pattern):
            if expected != edge:
                fail(TITLE, f"{level} pin {name} is on the {edge} edge, its group on the {expected} edge")
            return pattern, reason
    fail(TITLE, f"{level} pin {name} has no group with a reason")


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of both levels.")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "bpf_partition", "6_final.odb"))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "bpf_top", "6_final.odb"))
    parser.add_argument("--runs", required=True, help="the runs that wrote the databases, for the document")
    parser.add_argument("--doc", help="write the tables into this document")
    parser.add_argument("--summary", help="write the summary table into this document")
    args = parser.parse_args()

    tables = {}
    summary_rows = []
    for level, path in (("bpf_partition", args.partition), ("bpf_top", args.top)):
        print(f"reading {os.path.relpath(path, ROOT)}", flush=True)
        name, (width, height), pins = read_pins(path)
        if name != level:
            fail(TITLE, f"{path} holds {name}, not {level}")
        print(f"  {level}: {width:.0f} x {height:.0f} um, {len(pins)} signal pins", flush=True)

        # Order each edge into runs
        rows = []
        groups = {}
        for edge in EDGES:
            on_edge = [pin for pin in pins if pin["edge"] == edge]
            runs = runs_of(on_edge)
            print(f"  {edge}: {len(on_edge)} pins in {len(runs)} runs", flush=True)
            for order, run in enumerate(runs, 1):
                label = run["base"] if not run["bits"] else f"{run['base']}[{bit_ranges(run['bits'])}]"
                count = max(1, len(run["bits"]))
                span = f"{run['first']:.2f}" if count == 1 else f"{run['first']:.2f} to {run['last']:.2f}"
                rows.append([edge, order, f"``{label}``", run["layer"], span, count])
                pattern, reason = reason_of(level, run["base"], edge)
                group = groups.setdefault(pattern, {"edge": edge, "layers": set(), "first": run["first"],
                                                    "last": run["last"], "count": 0, "reason": reason})
                group["layers"].add(run["layer"])
                group["first"] = min(group["first"], run["first"])
                group["last"] = max(group["last"], run["last"])
                group["count"] += count
        if sum(row[5] for row in rows) != len(pins):
            fail(TITLE, f"{level}: runs hold {sum(row[5] for row in rows)} pins of {len(pins)}")
        tables[level] = rows
        for pattern, group in groups.items():
            summary_rows.append([level, f"``{pattern}``", group["edge"], ", ".join(sorted(group["layers"])),
                                 f"{group['first']:.1f} to {group['last']:.1f}", group["count"], group["reason"]])

    # Write or print the tables
    source = paragraph(f"Written by ``scripts/pin_order.py`` from the final databases of both levels "
              f"(``6_final.odb``, {args.runs}). Offsets are in um from the west end of the north and south "
              f"edges and from the south end of the east and west edges, to the pin's centre.")
    header = ["Edge", "Order", "Pins in order", "Layer", "Offset (um)", "Pins"]
    summary = list_table(["Level", "Group", "Edge", "Layer", "Span (um)", "Pins", "Reason"], summary_rows,
                         widths=[12, 12, 7, 8, 14, 6, 41])
    try:
        if args.doc:
            for level, rows in tables.items():
                replace_region(args.doc, f"pin_order_{level}", source + "\n\n" + list_table(header, rows,
                               widths=[8, 7, 49, 9, 19, 8]))
        if args.summary:
            replace_region(args.summary, "pin_order_summary", source + "\n\n" + summary)
    except TableError as error:
        fail(TITLE, str(error))
    if not args.doc and not args.summary:
        for level, rows in tables.items():
            print(f"\n{level}")
            for row in rows:
                print("  ".join(str(cell) for cell in row))
    print("PIN ORDER WRITTEN", flush=True)


if __name__ == "__main__":
    main()
