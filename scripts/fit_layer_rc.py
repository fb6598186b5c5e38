#!/usr/bin/env python3
# Wire estimate fit to extraction

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_TIMEOUT = 1800
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
TITLES = {"bpf_partition": "Partition", "bpf_top": "Top-level"}
UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}

# The estimator's own lengths are read back from the SPEF that it writes.
# With one layer at 1 pF/um and every other layer at zero, a net's total
# capacitance is its global-route length on that layer in um, pin stubs
# included. With only the vias at 1 kOhm, its resistance is its via count,
# and with both wire averages at 1 pF/um, the placement estimate gives the
# length that set_wire_rc is applied to.
LENGTH_SESSION = r"""
foreach lib $::env(FIT_LIBS) {
    read_liberty $lib
}
read_lef $::env(FIT_TECH_LEF)
foreach lef $::env(FIT_LEFS) {
    read_lef $lef
}
read_db $::env(FIT_ODB)
set block [ord::get_db_block]

# Check the guides
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$guided} {
    puts "no net of $::env(FIT_ODB) has global-route guides"
    exit 1
}
puts "$guided nets with guides"

# List the clock nets
set stream [open $::env(FIT_WORK)/clock_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $stream [$net getName]
    }
}
close $stream

# Clear every layer and via
set layers {}
set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
        set_layer_rc -layer [$layer getName] -resistance 0 -capacitance 0
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"} {
        lappend vias [$layer getName]
        set_layer_rc -via [$layer getName] -resistance 0
    }
}

# Measure each layer
foreach layer $layers {
    set_layer_rc -layer $layer -capacitance 1.0
    estimate_parasitics -global_routing -spef_file $::env(FIT_WORK)/length_$layer.spef
    set_layer_rc -layer $layer -capacitance 0
    puts "measured $layer"
}

# Count the vias
foreach via $vias {
    set_layer_rc -via $via -resistance 1.0
}
estimate_parasitics -global_routing -spef_file $::env(FIT_WORK)/vias.spef
puts "counted vias"

# Measure the placement estimate
set_wire_rc -signal -resistance 0 -capacitance 1.0
set_wire_rc -clock -resistance 0 -capacitance 1.0
estimate_parasitics -placement -spef_file $::env(FIT_WORK)/placement.spef
puts "measured placement"
"""


def settings(level):
    """The level's flow settings, as the stages see them."""
    text = subprocess.run(["make", "--no-print-directory", "-s", "-f", "flow/env.mk", f"LEVEL={level}"],
                          cwd=ROOT, check=True, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition("=")
        found[name] = value.strip("'")
    return found


def read_spef(path):
    """Each net's total capacitance in pF, total resistance in kOhm and its pins."""
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    section = None
    net = None

    def unmap(token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            token = names[head] + colon + tail
        return token.replace("\\", "")

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif keyword == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif keyword == "*D_NET":
                net = {"cap": float(words[2]) * cap_scale, "res": 0.0, "pins": set()}
                nets[unmap(words[1])] = net
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*END"):
                section = keyword
            elif section == "map":
                names[keyword] = words[1]
            elif section == "*CONN" and keyword in ("*I", "*P"):
                net["pins"].add(unmap(words[1]))
            elif section == "*RES":
                net["res"] += float(words[3]) * res_scale
    if not nets:
        raise ValueError(f"{path} holds no nets")
    return nets


def fit(rows, values):
    """Least-squares coefficients, without an intercept."""
    coefficients, _, rank, _ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    if rank < len(rows[0]):
        raise ValueError("the fit is underdetermined")
    return [float(number) for number in coefficients]


def errors(predicted, measured):
    """Error of the total and rms error per net, both relative to the measured values."""
    predicted = numpy.array(predicted)
    measured = numpy.array(measured)
    total = predicted.sum() / measured.sum() - 1.0
    per_net = numpy.sqrt(numpy.mean((predicted - measured) ** 2)) / numpy.mean(measured)
    return total, per_net


def read_rc(path):
    """The layer, via and average values of an RC script, as (resistance, capacitance)."""
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            if words[0] == "set_wire_rc":
                key = words[1][1:]
                words = words[1:]
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc":
                key = options.get("-layer", options.get("-via"))
            capacitance = options.get("-capacitance")
            values[key] = (float(options["-resistance"]), float(capacitance) if capacitance else None)
    return values


def value(number):
    return f"{number:.2E}"


def main():
    parser = argparse.ArgumentParser(description="Fit a level's wire estimate to its extraction.")
    parser.add_argument("--level", default="bpf_partition")
    parser.add_argument("--odb", required=True, help="global-routed database, with its guides")
    parser.add_argument("--spef", required=True, help="extraction of the routed design at nominal scale")
    parser.add_argument("--source", required=True, help="run of the inputs, as the runs table names it")
    parser.add_argument("--output", help="fitted script, by default flow/LEVEL/layer_rc.tcl")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.odb, args.spef):
        if not os.path.isfile(path):
            sys.exit(f"fit_layer_rc: {path} not found")
    config = settings(args.level)
    output = args.output or os.path.join(ROOT, "flow", args.level, "layer_rc.tcl")
    first = LAYERS.index(config["MIN_ROUTING_LAYER"])
    last = LAYERS.index(config["MAX_ROUTING_LAYER"])
    routing_layers = LAYERS[first:last + 1]

    with tempfile.TemporaryDirectory(prefix="fit_layer_rc_") as work:
        # Measure the estimator's lengths
        print(f"measuring the global route of {args.odb}", flush=True)
        script = os.path.join(work, "lengths.tcl")
        with open(script, "w") as stream:
            stream.write(LENGTH_SESSION)
        environment = dict(os.environ, FIT_LIBS=config["SLOW_LIB_FILES"], FIT_TECH_LEF=config["TECH_LEF"],
                           FIT_LEFS=" ".join([config["SC_LEF"], config["ADDITIONAL_LEFS"]]),
                           FIT_ODB=os.path.abspath(args.odb), FIT_WORK=work)
        log = os.path.join(work, "lengths.log")
        with open(log, "w") as stream:
            session = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
                                      "-exit", script], env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                     timeout=SESSION_TIMEOUT)
        with open(log) as stream:
            text = stream.read()
        failed = re.search(r"^(\[ERROR|Error)", text, re.MULTILINE)
        if session.returncode or failed or "measured placement" not in text:
            sys.stdout.write(text[-3000:])
            sys.exit(f"fit_layer_rc: the OpenROAD session on {args.odb} failed")

        # Read the lengths
        lengths = {}
        pins = {}
        for layer in LAYERS:
            for name, net in read_spef(os.path.join(work, f"length_{layer}.spef")).items():
                lengths.setdefault(name, {})[layer] = net["cap"]
                pins[name] = net["pins"]
        vias = {name: net["res"] for name, net in read_spef(os.path.join(work, "vias.spef")).items()}
        placed = {name: net["cap"] for name, net in read_spef(os.path.join(work, "placement.spef")).items()}
        with open(os.path.join(work, "clock_nets.txt")) as stream:
            clock_nets = {line.strip().replace("\\", "") for line in stream if line.strip()}
    print(f"read {len(lengths)} routed nets, {len(clock_nets)} of them clock nets", flush=True)

    # Match the extracted nets
    # A net whose pins changed after global routing, as at a buffer that the
    # routed ECO added, is left out.
    print(f"reading {args.spef}", flush=True)
    extracted = read_spef(args.spef)
    used = []
    skipped = {"not extracted": 0, "with other pins": 0, "without a route": 0}
    for name, layer_lengths in lengths.items():
        if name not in extracted:
            skipped["not extracted"] += 1
        elif extracted[name]["pins"] != pins[name]:
            skipped["with other pins"] += 1
        elif sum(layer_lengths.values()) <= 0:
            skipped["without a route"] += 1
        else:
            used.append(name)
    print(f"using {len(used)} nets, skipped " + ", ".join(f"{count} {reason}" for reason, count in skipped.items()),
          flush=True)
    if not used:
        sys.exit("fit_layer_rc: no net of the database matches the extraction")

    # Fit every layer that carries route
    active = [layer for layer in LAYERS if any(lengths[name][layer] > 0 for name in used)]
    print("global-route length by layer: " + ", ".join(
        f"{layer} {sum(lengths[name][layer] for name in used):.0f} um" for layer in active), flush=True)
    missing = [layer for layer in routing_layers if layer not in active]
    if missing:
        sys.exit("fit_layer_rc: no route on " + " ".join(missing))
    rows = [[lengths[name][layer] for layer in active] for name in used]
    caps = [extracted[name]["cap"] for name in used]
    ress = [extracted[name]["res"] for name in used]
    layer_caps = fit(rows, caps)
    layer_ress = fit([row + [vias[name]] for row, name in zip(rows, used)], ress)
    fitted = dict(zip(active, zip(layer_ress, layer_caps)))
    fitted["via"] = (layer_ress[-1], None)

    # Fit the averages
    # set_wire_rc scales the placement estimate's length, which is shorter
    # than the global route, so the averages are fitted against that length.
    counts = {}
    for kind in ("signal", "clock"):
        chosen = [name for name in used if (name in clock_nets) == (kind == "clock") and placed.get(name, 0) > 0]
        totals = [[placed[name]] for name in chosen]
        resistance = fit(totals, [extracted[name]["res"] for name in chosen])[0]
        capacitance = fit(totals, [extracted[name]["cap"] for name in chosen])[0]
        fitted[kind] = (resistance, capacitance)
        counts[kind] = len(chosen)

    # Compare with the platform
    platform = read_rc(os.path.join(config["PLATFORM_DIR"], "setRC.tcl"))
    platform["via"] = platform["Via1"]
    print(f"{'':8} {'platform R':>11} {'fitted R':>11} {'platform C':>11} {'fitted C':>11}")
    for key in active + ["via", "signal", "clock"]:
        resistances = f"{value(platform[key][0]):>11} {value(fitted[key][0]):>11}"
        capacitances = "" if key == "via" else f" {value(platform[key][1]):>11} {value(fitted[key][1]):>11}"
        print(f"{key:8} {resistances}{capacitances}")
    print("units are kOhm/um and pF/um, kOhm per via; averages from "
          f"{counts['signal']} signal and {counts['clock']} clock nets")
    summary = {}
    for label, values in (("platform", platform), ("fitted", fitted)):
        cap_errors = errors([sum(length * values[layer][1] for layer, length in zip(active, row)) for row in rows],
                            caps)
        res_errors = errors([sum(length * values[layer][0] for layer, length in zip(active, row))
                             + values["via"][0] * vias[name] for row, name in zip(rows, used)], ress)
        summary[label] = cap_errors[0]
        print(f"{label} layers against extraction: capacitance {cap_errors[0]:+.1%} in total and "
              f"{cap_errors[1]:.0%} rms per net, resistance {res_errors[0]:+.1%} in total and "
              f"{res_errors[1]:.0%} rms per net", flush=True)

    # Reject values that are not physical
    written = routing_layers + ["via", "signal", "clock"]
    bad = [key for key in written if fitted[key][0] <= 0 or (fitted[key][1] is not None and fitted[key][1] <= 0)]
    if bad:
        sys.exit("fit_layer_rc: fitted values are not positive for " + " ".join(bad))

    # Write the estimate
    title = TITLES.get(args.level, args.level)
    noun = "top level" if args.level == "bpf_top" else "partition"
    excess = summary["platform"]
    lines = [
        f"# {title} wire estimate",
        "# Generated by scripts/fit_layer_rc.py",
        "",
        f"# Fit the layers to the extracted {noun}",
        f"# On run {args.source} the platform's values put {abs(excess):.0%} {'more' if excess > 0 else 'less'} "
        "capacitance on the",
        f"# {noun}'s global-routed nets than extraction at nominal scale. These come",
        "# from a least-squares fit of each net's extracted capacitance and",
        f"# resistance against its global-route length per layer, over {len(used)}",
        "# nets. The averages are fitted against the placement estimate's length.",
        "",
        "# Scale the capacitance to each corner",
        "# Extraction and sign-off take the slow and fast corners at the factors of",
        "# EXTRACTION_SCALE, and the fit is at nominal scale.",
        "foreach corner $::env(CORNERS) {",
        "    set scale [dict get $::env(EXTRACTION_SCALE) $corner]",
    ]
    for layer in routing_layers:
        resistance, capacitance = fitted[layer]
        lines.append(f"    set_layer_rc -corner $corner -layer {layer} -resistance {value(resistance)} \\")
        lines.append(f"        -capacitance [expr {{{value(capacitance)} * $scale}}]")
    lines.append("    foreach via {" + " ".join(VIAS[:last]) + "} {")
    lines.append(f"        set_layer_rc -corner $corner -via $via -resistance {value(fitted['via'][0])}")
    lines.append("    }")
    for kind in ("signal", "clock"):
        resistance, capacitance = fitted[kind]
        lines.append(f"    set_wire_rc -corner $corner -{kind} -resistance {value(resistance)} \\")
        lines.append(f"        -capacitance [expr {{{value(capacitance)} * $scale}}]")
    lines.append("}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {os.path.relpath(output, ROOT)} from {len(used)} nets", flush=True)


if __name__ == "__main__":
    main()
