#!/usr/bin/env python3
# Layout target check

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MAX_HOLD_BUFFER_PCT = 10.0
# Utilization is counted after placement, as the specification counts it,
# and the final figure, with tree and hold cells, is only printed.
UTILIZATION_TOLERANCE = 1.0
MAX_PARTITION_ASPECT = 2.0
BLOCK_ASPECT = 3.0
BLOCK_ASPECT_TOLERANCE = 0.02
MAX_CHANNEL_UM = 40.0
# Kit rule TM2.bR
WIDE_TOP_METAL_UM = 5.0
WIDE_TOP_METAL_SPACING_UM = 5.0
WIDE_TOP_METAL_RUN_UM = 50.0

# Repair names each hold buffer hold<N> under the module of its load, so
# the last part of the name is what marks it.
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")


def settings(level):
    """The level's flow settings, as the stages see them."""
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/env.mk", f"LEVEL={level}"],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition("=")
        found[name] = value.strip("'")
    return found


def load(config, path, extra_lefs):
    import odb
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, config["TECH_LEF"])
        for lef in [config["SC_LEF"]] + config["ADDITIONAL_LEFS"].split() + extra_lefs:
            if os.path.exists(lef):
                odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None:
        raise RuntimeError(f"no design read from {path}")
    return chip.getBlock()


def physical_only(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or "decap" in master.getName()


def area(inst, micron):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron ** 2


def merged_lines(block, layer_name):
    """Supply wires on the layer, with touching pieces of one net along one line joined."""
    micron = block.getDbUnitsPerMicron()
    pieces = {}
    for net in block.getNets():
        boxes = []
        for wire in net.getSWires():
            boxes += [box for box in wire.getWires() if not box.isVia() and box.getTechLayer()
                      and box.getTechLayer().getName() == layer_name]
        for box in boxes:
            horizontal = box.getDX() >= box.getDY()
            if horizontal:
                key = (net.getName(), "h", box.yMin(), box.yMax())
                span = (box.xMin(), box.xMax())
            else:
                key = (net.getName(), "v", box.xMin(), box.xMax())
                span = (box.yMin(), box.yMax())
            pieces.setdefault(key, []).append(span)
    lines = []
    for (net, direction, low, high), spans in pieces.items():
        spans.sort()
        start, end = spans[0]
        for first, last in spans[1:] + [(None, None)]:
            if first is not None and first <= end:
                end = max(end, last)
                continue
            if direction == "h":
                lines.append((net, start / micron, low / micron, end / micron, high / micron))
            else:
                lines.append((net, low / micron, start / micron, high / micron, end / micron))
            if first is not None:
                start, end = first, last
    return lines


def spacing_faults(lines):
    """Pairs of lines, one wider than the limit, closer than the spacing over a long parallel run."""
    faults = []
    for index, first in enumerate(lines):
        for second in lines[index + 1:]:
            widths = [min(line[3] - line[1], line[4] - line[2]) for line in (first, second)]
            if max(widths) <= WIDE_TOP_METAL_UM:
                continue
            gap_x = max(first[1], second[1]) - min(first[3], second[3])
            gap_y = max(first[2], second[2]) - min(first[4], second[4])
            if gap_x > 0 and gap_y > 0:
                continue
            if gap_x <= 0 and gap_y <= 0:
                if first[0] != second[0]:
                    faults.append((first, second, 0.0, min(-gap_x, -gap_y)))
                continue
            spacing, run = (gap_x, -gap_y) if gap_x > 0 else (gap_y, -gap_x)
            if spacing < WIDE_TOP_METAL_SPACING_UM and run > WIDE_TOP_METAL_RUN_UM:
                faults.append((first, second, spacing, run))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts to the targets that sign-off does not measure.")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "bpf_partition", "6_final.odb"),
                        help="partition database or DEF")
    parser.add_argument("--partition-placed", default=os.path.join(ROOT, "build", "bpf_partition", "3_place.odb"),
                        help="placed partition database or DEF, for utilization")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "bpf_top", "6_final.odb"), help="top database or DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a DEF")
    args = parser.parse_args()

    # Run under OpenROAD's Python for the database
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message, flush=True)
        if not condition:
            failures.append(message)

    blocks = {}
    for level, path in (("bpf_partition", args.partition), ("bpf_top", args.top), ("placed", args.partition_placed)):
        if not os.path.exists(path):
            check(False, f"{level} layout {os.path.relpath(path, ROOT)} exists")
            continue
        print(f"reading {level} from {os.path.relpath(path, ROOT)}", flush=True)
        config = settings("bpf_partition" if level == "placed" else level)
        blocks[level] = (config, load(config, path, args.lef))
    if len(blocks) < 3:
        print(f"TARGET CHECK FAILED: {len(failures)} of the checks", flush=True)
        sys.exit(1)

    # Count hold buffers at each level
    placed = blocks.pop("placed")
    for level, (config, block) in blocks.items():
        micron = block.getDbUnitsPerMicron()
        cells = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]
        cell_area = sum(area(inst, micron) for inst in cells)
        hold = [inst for inst in cells if HOLD_BUFFER.search(inst.getName().replace("\\", ""))]
        hold_area = sum(area(inst, micron) for inst in hold)
        share = 100 * hold_area / cell_area if cell_area else 100.0
        check(cell_area > 0 and share < MAX_HOLD_BUFFER_PCT,
              f"{level} hold buffers {len(hold)}, {hold_area:,.0f} um2 of {cell_area:,.0f} um2 cell area "
              f"({share:.2f}%), under {MAX_HOLD_BUFFER_PCT:g}%")

    # Measure partition utilization and aspect
    figures = []
    for config, block in (placed, blocks["bpf_partition"]):
        micron = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        core_area = core.dx() * core.dy() / micron ** 2
        used = sum(area(inst, micron) for inst in block.getInsts() if not physical_only(inst.getMaster()))
        figures.append(100 * used / core_area if core_area else 0.0)
    target = float(config["TARGET_UTILIZATION"])
    check(abs(figures[0] - target) <= UTILIZATION_TOLERANCE,
          f"bpf_partition utilization {figures[0]:.1f}% ((cells + SRAMs) / core) after placement, target {target:g}% "
          f"within {UTILIZATION_TOLERANCE:g} point")
    print(f"      bpf_partition utilization {figures[1]:.1f}% in the final layout", flush=True)
    die = block.getDieArea()
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy()) if min(die.dx(), die.dy()) else float("inf")
    check(aspect <= MAX_PARTITION_ASPECT,
          f"bpf_partition {die.dx() / micron:g} x {die.dy() / micron:g} um, aspect {aspect:.2f}:1, "
          f"at most {MAX_PARTITION_ASPECT:g}:1")

    # Measure the block outline
    config, block = blocks["bpf_top"]
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    aspect = die.dx() / die.dy() if die.dy() else float("inf")
    check(abs(aspect - BLOCK_ASPECT) <= BLOCK_ASPECT_TOLERANCE,
          f"bpf_top {die.dx() / micron:g} x {die.dy() / micron:g} um, aspect {aspect:.3f}:1, "
          f"{BLOCK_ASPECT:g}:1 within {BLOCK_ASPECT_TOLERANCE:g}")

    # Check channels between partitions
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "bpf_partition"),
                        key=lambda inst: inst.getBBox().xMin())
    check(len(partitions) == 4, f"bpf_top holds {len(partitions)} partitions, 4 expected")
    others = [inst for inst in block.getInsts()
              if inst.getMaster().getName() != "bpf_partition" and not physical_only(inst.getMaster())]
    for west, east in zip(partitions, partitions[1:]):
        left = west.getBBox()
        right = east.getBBox()
        width = (right.xMin() - left.xMax()) / micron
        check(0 < width <= MAX_CHANNEL_UM,
              f"channel {west.getName()} to {east.getName()} {width:g} um, at most {MAX_CHANNEL_UM:g} um")
        low = max(left.yMin(), right.yMin())
        high = min(left.yMax(), right.yMax())
        inside = [inst.getName() for inst in others
                  if left.xMax() < (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < right.xMin()
                  and low < (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 < high]
        check(not inside, f"channel {west.getName()} to {east.getName()} holds no cells ({len(inside)} found"
              + (f", first {inside[0]})" if inside else ")"))

    # Check TopMetal2 spacing at each level
    # Signals stop at Metal5, which sign-off holds, so only supply wires reach
    # TopMetal2.
    for level, (config, block) in blocks.items():
        if block.getTech().findLayer("TopMetal2") is None:
            check(False, f"{level} technology has TopMetal2")
            continue
        lines = merged_lines(block, "TopMetal2")
        wide = [line for line in lines if min(line[3] - line[1], line[4] - line[2]) > WIDE_TOP_METAL_UM]
        faults = spacing_faults(lines)
        for first, second, spacing, run in faults[:5]:
            print(f"      {first[0]} at ({first[1]:g}, {first[2]:g}) and {second[0]} at ({second[1]:g}, {second[2]:g}): "
                  f"{spacing:g} um apart over {run:g} um", flush=True)
        check(not faults, f"{level} TopMetal2 lines {len(lines)}, {len(wide)} wider than {WIDE_TOP_METAL_UM:g} um, "
              f"{len(faults)} pairs closer than {WIDE_TOP_METAL_SPACING_UM:g} um over more than "
              f"{WIDE_TOP_METAL_RUN_UM:g} um")

    if failures:
        print(f"TARGET CHECK FAILED: {len(failures)} of the checks", flush=True)
        sys.exit(1)
    print("TARGET CHECK PASSED", flush=True)


if __name__ == "__main__":
    main()
