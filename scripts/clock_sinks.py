# Clock sink arrivals

import os
import re
import statistics
import sys

from openroad import Design, Tech

# Read the level at one corner
# SINKS_LEVEL, SINKS_ODB, SINKS_SPEF, SINKS_SDC, SINKS_LIBERTY (the corner's
# Liberty files), SINKS_MODE and SINKS_OUT name the inputs and the report,
# and SINKS_PORT the clock port whose sinks are listed. A sink without an
# arrival, or a path that does not reach a port, stops the script.
level = os.environ["SINKS_LEVEL"]
tech = Tech()
design = Design(tech)
for lib in os.environ["SINKS_LIBERTY"].split():
    tech.readLiberty(lib)
design.readDb(os.environ["SINKS_ODB"])
tcl = design.evalTclString
tcl("set ::clock_tree_built 1")
tcl(f"set ::SIGNOFF_MODE {os.environ.get('SINKS_MODE', 'func')}")
tcl(f"read_sdc {os.environ['SINKS_SDC']}")
if not os.path.isfile(os.environ["SINKS_SPEF"]):
    sys.exit(f"clock_sinks: no parasitics at {os.environ['SINKS_SPEF']}")
tcl(f"read_spef {os.environ['SINKS_SPEF']}")
annotation = tcl("sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }; set report")
unannotated = {line.strip().replace("\\", "") for line in annotation.splitlines() if line.startswith(" ")}
if not re.search(r"Found \d+ unannotated drivers", annotation):
    sys.exit("clock_sinks: the parasitic annotation report was not understood")
tcl("set_propagated_clock [all_clocks]")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def is_gate(inst):
    return "gcp" in inst.getMaster().getName()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_input(inst):
    for name in ("CLK", "A"):
        iterm = inst.findITerm(name)
        if iterm is not None and iterm.getNet() is not None:
            return iterm
    raise RuntimeError(f"no clock input on {inst.getName()}")


def wire_length(net):
    wire = net.getWire()
    return um(wire.getLength()) if wire else 0.0


def trace(sink):
    """Nets from the sink up to the clock port, with the cells between."""
    nets = []
    cells = []
    net = sink.getNet()
    for _ in range(200):
        nets.append(net)
        if net.getBTerms():
            return nets, cells, net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            raise RuntimeError(f"{net.getName()} has no driver")
        cells.append(driver.getInst())
        net = clock_input(driver.getInst()).getNet()
    raise RuntimeError(f"clock path of {sink.getName()} does not end")


# Floorplan regions
srams = sorted((i for i in block.getInsts() if i.getMaster().getName().startswith("RM_")),
               key=lambda i: i.getBBox().yMin())
partitions = [i for i in block.getInsts() if i.getMaster().getName() == "bpf_partition"]


def region(x, y):
    if level == "bpf_partition":
        left = min(s.getBBox().xMin() for s in srams)
        right = max(s.getBBox().xMax() for s in srams)
        if y < srams[0].getBBox().yMin():
            return "south strip"
        if y > srams[-1].getBBox().yMax():
            return "upper region"
        if x < left:
            return "west column"
        if x > right:
            return "east column"
        if srams[1].getBBox().yMax() <= y <= srams[2].getBBox().yMin():
            return "middle channel"
        return "between SRAMs"
    bottom = min(p.getBBox().yMin() for p in partitions)
    top = max(p.getBBox().yMax() for p in partitions)
    if y <= bottom:
        return "south strip"
    if y >= top:
        return "north strip"
    return "partition row"


sinks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if is_gate(inst):
        continue
    for name in ("CLK", "A_CLK", "clk"):
        iterm = inst.findITerm(name)
        if iterm is None or iterm.getNet() is None:
            continue
        if iterm.getNet().getSigType() != "CLOCK" and not iterm.getNet().getBTerms():
            continue
        if master.getName() == "bpf_partition" or master.getName().startswith("RM_"):
            kind = "partition pin" if master.getName() == "bpf_partition" else "SRAM pin"
        elif master.isSequential() or "df" in master.getName() or "dl" in master.getName():
            kind = "register"
        else:
            continue
        sinks.append((iterm, kind))

clock_port = os.environ.get("SINKS_PORT", "clk")
port_buffers = {i.getName() for i in block.getInsts() if i.getName().endswith("_port_buffer")}
rows = []
for iterm, kind in sinks:
    name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
    arrival = tcl(f"get_property [get_pins {{{name}}}] arrival_max_rise")
    try:
        arrival = float(arrival)
    except ValueError:
        raise RuntimeError(f"{name} has no clock arrival: {arrival!r}")
    nets, cells, port = trace(iterm)
    if port != clock_port:
        continue
    for cell in cells:
        for output in cell.getITerms():
            pin = f"{cell.getName()}/{output.getMTerm().getName()}"
            if output.isOutputSignal() and pin.replace("\\", "") in unannotated:
                sys.exit(f"clock_sinks: clock driver {pin} has no parasitics")
    gates = [c.getName() for c in cells if is_gate(c)]
    root = "-"
    for net, cell in zip(nets, cells):
        if re.match(r"^clk_[a-z0-9_]+_(registers|gates)$", cell.getName()):
            root = cell.getName()
            break
        if cell.getName() in port_buffers:
            break
        root = net.getName()
    buffers = sum(1 for c in cells if not is_gate(c))
    length = sum(wire_length(n) for n in nets)
    ok, x, y = iterm.getAvgXY()
    where = "SRAM pins" if kind == "SRAM pin" else region(x, y)
    rows.append(dict(name=name, kind=kind, arrival=arrival, gate=gates[0] if gates else "ungated",
                     root=root, buffers=buffers, length=length, region=where, x=um(x), y=um(y)))

if not rows:
    raise RuntimeError("no clock sinks found")


def summary(title, key, limit=None):
    groups = {}
    for row in rows:
        groups.setdefault(row[key], []).append(row)
    lines = [f"{title}", f"  {'group':<58} {'sinks':>6} {'min':>7} {'median':>7} {'max':>7} {'levels':>6} {'wire um':>8}"]
    ordered = sorted(groups.items(), key=lambda item: statistics.median(r["arrival"] for r in item[1]))
    if limit is not None and len(ordered) > limit:
        ordered = ordered[:limit // 2] + ordered[-(limit // 2):]
        lines.append(f"  (the {limit // 2} earliest and {limit // 2} latest of {len(groups)} groups by median)")
    for group, items in ordered:
        arrivals = [r["arrival"] for r in items]
        lines.append(f"  {group[:58]:<58} {len(items):>6} {min(arrivals):>7.3f} {statistics.median(arrivals):>7.3f} "
                     f"{max(arrivals):>7.3f} {statistics.median(r['buffers'] for r in items):>6.0f} "
                     f"{statistics.median(r['length'] for r in items):>8.0f}")
    return lines


registers = [r for r in rows if r["kind"] == "register"]
median = statistics.median(r["arrival"] for r in registers)
arrivals = sorted(r["arrival"] for r in rows)
out = [f"clock sinks of {level} on port {clock_port} at the corner of {os.path.basename(os.environ['SINKS_SPEF'])}",
       f"database {os.environ['SINKS_ODB']}",
       f"sinks {len(rows)} (registers {len(registers)}), late arrival {arrivals[0]:.3f} to {arrivals[-1]:.3f} ns, "
       f"spread {arrivals[-1] - arrivals[0]:.3f} ns, register median {median:.3f} ns",
       f"registers within 0.25 ns of the median {sum(abs(r['arrival'] - median) <= 0.25 for r in registers)} "
       f"of {len(registers)}",
       ""]
out += summary("by region", "region") + [""]
out += summary("by root", "root", 40) + [""]
out += summary("by clock gate", "gate", 40) + [""]
ordered = sorted(rows, key=lambda r: r["arrival"])
for title, items in (("20 earliest sinks", ordered[:20]), ("20 latest sinks", ordered[-20:])):
    out.append(title)
    out.append(f"  {'sink':<60} {'arrival':>7} {'levels':>6} {'wire um':>8} {'x':>7} {'y':>7}  region / gate")
    for r in items:
        out.append(f"  {r['name'][:60]:<60} {r['arrival']:>7.3f} {r['buffers']:>6} {r['length']:>8.0f} "
                   f"{r['x']:>7.0f} {r['y']:>7.0f}  {r['region']} / {r['gate']}")
    out.append("")
with open(os.environ["SINKS_OUT"], "w") as stream:
    stream.write("\n".join(out))
with open(os.environ["SINKS_OUT"] + ".csv", "w") as stream:
    stream.write("sink,kind,arrival,region,root,gate,levels,wire_um,x,y\n")
    for r in rows:
        stream.write(f"{r['name']},{r['kind']},{r['arrival']:.4f},{r['region']},{r['root']},{r['gate']},"
                     f"{r['buffers']},{r['length']:.1f},{r['x']:.1f},{r['y']:.1f}\n")
print("\n".join(out[:6]))
