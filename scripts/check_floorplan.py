#!/usr/bin/env python3
# Floorplan check

import argparse
import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization is measured after global placement, before the tree and
# repairs add their cells, so it may stand this many points off the target.
UTILIZATION_TOLERANCE = 3.0
MAX_ASPECT = 2.0

# Pin edges by group, with the heights that must match across the die
PIN_SIDES = {
    "bpf_partition": [
        ("north", ["fmw_*", "fmr_*"]),
        ("south", ["pix_*", "load_*", "fetch_*", "plane_*", "clk", "rst_n", "frame_*"]),
        ("west", ["err_in*"]),
        ("east", ["err_out*"]),
    ],
    "bpf_top": [
        ("north", ["fm_*"]),
        ("south", ["dmd_*", "clk", "rst_n"]),
        ("west", ["vid_*", "ring_*"]),
    ],
}
MATCHED_HEIGHTS = {
    "bpf_partition": ("err_in", "err_out"),
}


def settings(level):
    """The level's flow settings, as the stages see them."""
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/env.mk", f"LEVEL={level}"],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition("=")
        found[name] = value.strip("'")
    return found


def load(config, odb_path, def_path):
    import odb
    db = odb.dbDatabase.create()
    if odb_path:
        odb.read_db(db, odb_path)
    else:
        odb.read_lef(db, config["TECH_LEF"])
        for lef in [config["SC_LEF"]] + config["ADDITIONAL_LEFS"].split():
            if os.path.exists(lef):
                odb.read_lef(db, lef)
        odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def side_of(box, die):
    x, y = centre(box)
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get)


def matches(name, pattern):
    import fnmatch
    return fnmatch.fnmatchcase(name, pattern)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan targets.")
    parser.add_argument("--level", default="bpf_partition")
    parser.add_argument("--odb", help="placed database")
    parser.add_argument("--def", dest="def_path", help="placed DEF, read with the level's LEFs")
    args = parser.parse_args()
    if not args.odb and not args.def_path:
        args.odb = os.path.join(ROOT, "build", args.level, "3_place.odb")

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

    config = settings(args.level)
    with open(os.path.join(ROOT, "signoff", f"{args.level}.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    source = args.odb or args.def_path
    print(f"checking {args.level} on {os.path.relpath(source, ROOT)}", flush=True)
    block = load(config, args.odb, args.def_path)
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Utilization
    core_area = core.dx() * core.dy() / micron ** 2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts()) / micron ** 2
    utilization = 100 * cell_area / core_area
    target = float(config["TARGET_UTILIZATION"]) if "TARGET_UTILIZATION" in config else None
    if target is not None:
        check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
              f"utilization {utilization:.1f}% (cells and macros over the core), target {target:g}% "
              f"within {UTILIZATION_TOLERANCE:g} points")
    else:
        print(f"      utilization {utilization:.1f}%, no target at this level", flush=True)

    # Aspect
    aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
    check(aspect <= MAX_ASPECT, f"aspect {aspect:.2f}:1, at most {MAX_ASPECT:g}:1")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    allowed = config.get("MACRO_ORIENTATIONS", "R0").split()
    halo = float(config.get("MACRO_HALO", "0")) * micron
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    check(len(macros) > 0, f"{len(macros)} macros placed")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        check(inst.getOrient() in allowed, f"{name} orientation {inst.getOrient()}, allowed {' '.join(allowed)}")
        keep_out = (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                    min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
        covered = any(other.xMin() <= keep_out[0] and other.yMin() <= keep_out[1]
                      and other.xMax() >= keep_out[2] and other.yMax() >= keep_out[3] for other in blockages)
        check(covered, f"{name} has a keep-out of {halo / micron:g} um")
        # Global placement leaves cells unlegalized, so the keep-out is held
        # by its rows: none may reach into it, and legalization then clears it.
        rows = [row.getBBox() for row in block.getRows()]
        reaching = [row for row in rows if row.xMax() > keep_out[0] and row.xMin() < keep_out[2]
                    and row.yMax() > keep_out[1] and row.yMin() < keep_out[3]]
        check(not reaching, f"{name} keep-out holds no row ({len(reaching)} reach into it)")
        waiting = [cell for cell in cells if cell.isPlaced()
                   and keep_out[0] < centre(cell.getBBox())[0] < keep_out[2]
                   and keep_out[1] < centre(cell.getBBox())[1] < keep_out[3]]
        if waiting:
            print(f"      {len(waiting)} unlegalized cells have their centre in the keep-out of {name}", flush=True)

    # Pin sides
    terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    for side, patterns in PIN_SIDES.get(args.level, []):
        names = [name for name in terms if any(matches(name, pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            pins = terms[name].getBPins()
            if not pins or side_of(pins[0].getBBox(), die) != side:
                wrong.append(name)
        check(names and not wrong, f"{len(names)} pins of {' '.join(patterns)} on the {side} edge"
              + (f", {len(wrong)} elsewhere ({' '.join(sorted(wrong)[:4])})" if wrong else ""))
    if args.level in MATCHED_HEIGHTS:
        first, second = MATCHED_HEIGHTS[args.level]
        heights = {}
        for name, term in terms.items():
            pins = term.getBPins()
            if name.startswith(first) and pins:
                heights[name[len(first):]] = [centre(pins[0].getBBox())[1], None]
        for name, term in terms.items():
            pins = term.getBPins()
            if name.startswith(second) and pins and name[len(second):] in heights:
                heights[name[len(second):]][1] = centre(pins[0].getBBox())[1]
        uneven = [suffix for suffix, (west, east) in heights.items() if west != east]
        check(heights and not uneven, f"{first}* and {second}* at the same heights ({len(heights)} pairs)")

    # Routing layers
    routing = limits.get("routing", {})
    check(config.get("MAX_ROUTING_LAYER") == routing.get("top_layer"),
          f"signal layers up to {config.get('MAX_ROUTING_LAYER')}, limit {routing.get('top_layer')}")
    check(config.get("TOP_SUPPLY_LAYER") == routing.get("top_supply_layer"),
          f"supply up to {config.get('TOP_SUPPLY_LAYER')}, limit {routing.get('top_supply_layer')}")
    tech = block.getTech()
    top_signal = tech.findLayer(routing.get("top_layer", "")).getRoutingLevel() if tech.findLayer(routing.get("top_layer", "")) else 0
    top_supply = tech.findLayer(routing.get("top_supply_layer", "")).getRoutingLevel() if tech.findLayer(routing.get("top_supply_layer", "")) else 0
    high_pins = [name for name, term in terms.items() for pin in term.getBPins() for shape in pin.getBoxes()
                 if shape.getTechLayer().getRoutingLevel() > top_signal]
    check(not high_pins, f"no signal pin above {routing.get('top_layer')} ({len(high_pins)} found)")
    high_supply = [wire.getNet().getName() for net in block.getNets() if net.isSpecial()
                   for wire in net.getSWires() for shape in wire.getWires()
                   if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > top_supply]
    check(not high_supply, f"no supply wire above {routing.get('top_supply_layer')} ({len(high_supply)} found)")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks", flush=True)
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED", flush=True)


if __name__ == "__main__":
    main()
