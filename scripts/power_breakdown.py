#!/usr/bin/env python3
# Clock and unit power breakdown

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

RUNS = Path(__file__).resolve().parent.parent / "build" / "signoff_runs"
LEVELS = ["bpf_partition", "bpf_top_eco1"]
STDCELL_LIB = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")

TRANSFER_PORTS = ["pix_valid", "fmw_valid", "fmr_req_valid", "fmr_data_valid", "fetch_valid", "load_valid",
                  "plane_valid", "wr_idle", "vid_valid", "fm_wr_valid", "fm_rd_req_valid", "fm_rd_data_valid",
                  "dmd_valid", "ring_in_valid"]

CLASSES = ["clock buffers", "clock gates", "sequential", "combinational", "SRAM macros", "leakage"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path


def mw(watts):
    return watts * 1e3


# Read a Liberty file

LIBERTY_TOKEN = re.compile(
    r'(?P<group>[\w.]+)\s*\((?P<gargs>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|(?=\n))'
    r'|(?P<complex>[\w.]+)\s*\((?P<cargs>[^)]*)\)\s*;?'
    r'|(?P<space>(?:\s|\\\n)+)',
    re.S,
)


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", need(path).read_text(), flags=re.S)
    stack = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("space"):
            continue
        if match.group("group"):
            kind = match.group("group")
            name = match.group("gargs").strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = {"pins": {}, "sequential": False, "gate": False, "macro": False}
            elif kind in ("pin", "bus") and len(stack) >= 2:
                cell = cell_of(stack, cells)
                if cell is not None:
                    pin = cell["pins"].setdefault(name, {"direction": None, "capacitance": 0.0, "clock": False})
                    parent = stack[-2]
                    if kind == "pin" and parent[0] == "bus":
                        pin.update({k: v for k, v in cell["pins"][parent[1]].items() if v})
            elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell = cell_of(stack, cells)
                if cell is not None:
                    cell["sequential"] = True
            elif kind == "memory":
                cell = cell_of(stack, cells)
                if cell is not None:
                    cell["macro"] = True
            continue
        if match.group("close"):
            if not stack:
                fail(f"{path}: unbalanced brace")
            stack.pop()
            continue
        if match.group("attr") and stack:
            attribute = match.group("attr")
            value = match.group("value").strip().strip('"')
            kind, name = stack[-1]
            cell = cell_of(stack, cells)
            if cell is None:
                continue
            if kind == "cell":
                if attribute == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif attribute in ("is_macro_cell", "is_memory_cell") and value == "true":
                    cell["macro"] = True
            elif kind in ("pin", "bus"):
                pin = cell["pins"][name]
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "capacitance":
                    pin["capacitance"] = float(value)
                elif attribute == "clock" and value == "true":
                    pin["clock"] = True
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    pin["clock"] = True
    if stack:
        fail(f"{path}: unterminated group {stack[-1]}")


def cell_of(stack, cells):
    for kind, name in stack:
        if kind == "cell":
            return cells.get(name)
    return None


def pin_info(cells, cell, pin):
    pins = cells[cell]["pins"]
    if pin in pins:
        return pins[pin]
    return pins.get(pin.split("[")[0])


# Read the netlist

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def scan_expression(text, position):
    depth = 0
    start = position
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == ")" and depth == 0:
            return text[start:position], position + 1
        position += 1
    fail("unterminated connection in netlist")


def expression_bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expression_bits(part))
        return bits
    if re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+", expression):
        return [None]
    if re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", expression):
        return [clean(re.sub(r"\s+\[", "[", expression) if not expression.startswith("\\") else expression)]
    fail(f"cannot parse netlist connection {expression!r}")


def split_concatenation(text):
    parts, depth, start, position = [], 0, 0, 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
        position += 1
    parts.append(text[start:])
    return parts


def split_statements(text):
    statements, start, position = [], 0, 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == ";":
            statements.append(text[start:position].strip())
            start = position + 1
        position += 1
    tail = text[start:].strip()
    if tail:
        statements.append(tail)
    return statements


def read_netlist(path, top):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    aliases = []
    inside = False
    for statement in split_statements(text):
        if not statement:
            continue
        words = statement.split()
        keyword = words[0]
        if keyword == "module":
            inside = words[1].split("(")[0] == top
            continue
        if keyword == "endmodule":
            inside = False
            rest = statement[len("endmodule"):].strip()
            if rest.startswith("module"):
                inside = rest.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if keyword in ("input", "output", "inout"):
            body = re.sub(r"^\w+\s*(\[\d+:\d+\])?", "", statement).strip()
            width = re.match(r"^\w+\s*\[(\d+):(\d+)\]", statement)
            for name in body.split(","):
                name = clean(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                fail(f"{path}: cannot parse {statement[:80]!r}")
            left = expression_bits(match.group(1))
            right = expression_bits(match.group(2))
            if len(left) != len(right):
                fail(f"{path}: width mismatch in {statement[:80]!r}")
            aliases.extend(zip(left, right))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            fail(f"{path}: cannot parse netlist statement {statement[:80]!r}")
        cell, name = match.group(1), clean(match.group(2))
        body = statement[match.end():]
        connections = {}
        position = 0
        while True:
            dot = body.find(".", position)
            if dot < 0:
                break
            paren = body.find("(", dot)
            pin = body[dot + 1:paren].strip()
            if not re.fullmatch(r"\w+", pin):
                fail(f"{path}: cannot parse pin {pin!r} of {name}")
            expression, position = scan_expression(body, paren + 1)
            connections[pin] = expression_bits(expression)
        if body[position:].strip() not in ("", ")"):
            fail(f"{path}: trailing text in instance {name}: {body[position:][:40]!r}")
        instances[name] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances in module {top}")
    return instances, ports, aliases


# Read the per-instance power, activity and parasitics

def read_instances(path):
    power = {}
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, got {len(fields)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {line.strip()!r}")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path):
    activity = {}
    with need(path).open() as lines:
        for number, line in enumerate(lines, start=1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY_LINE.fullmatch(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: not a number in {line!r}")
                continue
            if line not in ACTIVITY_LOOP:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_spef_caps(path):
    names = {}
    caps = {}
    unit = 1.0
    divider = "/"
    section = None
    with need(path).open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, name, cap = line.split()
                name = names.get(name, name).replace("\\", "")
                if divider != "/":
                    name = name.replace(divider, "/")
                caps[name] = float(cap) * unit
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif section == "map" and line.startswith("*"):
                section = None
    if not caps:
        fail(f"{path}: no nets")
    return caps


def read_clock_ports(path):
    ports = []
    for line in need(path).read_text().splitlines():
        match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports \{(\S+)\}\]", line)
        if match:
            ports.append((match.group(1), float(match.group(2)), match.group(3)))
    if not ports:
        fail(f"{path}: no create_clock")
    return ports


# Name the unit and register of an instance

def unit_of(name, own):
    if "/" not in name:
        return own
    first = name.split("/")[0]
    base = re.sub(r"^\w+\[\d+\]\.", "", first)
    if base.endswith("_gate") or base == "u_reset_stage":
        return own
    return re.sub(r"^u_", "", base)


def register_of(name):
    name = re.sub(r"\$_\w+?_(_\d+)?$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_of(name):
    return re.sub(r"/u_cell(_clone_\d+)?$", "", name)


# Analyse one level

class Level:
    def __init__(self, run, own, stdcell_lib):
        self.run = run
        self.own = own
        self.cells = {}
        print(f"[{run.name}] reading Liberty")
        read_liberty(stdcell_lib, self.cells)
        for lib in sorted((run / "power").glob("macro*.lib")):
            read_liberty(lib, self.cells)
        self.voltage = 1.2
        print(f"[{run.name}] reading instances.tsv")
        self.power = read_instances(run / "power" / "instances.tsv")
        print(f"[{run.name}] reading activity.tcl")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        print(f"[{run.name}] reading netlist")
        top = json.loads(need(run / "report.json").read_text())["top"]
        self.report = json.loads((run / "report.json").read_text())
        self.instances, self.ports, aliases = read_netlist(run / "layout" / "final.v", top)
        print(f"[{run.name}] reading typical SPEF")
        self.wire = read_spef_caps(run / "parasitics" / "typ_1p20V_25C.spef")
        self.clocks = read_clock_ports(run / "power" / "mode.sdc")
        self.check_inputs()
        self.signals = [port for port in TRANSFER_PORTS if port in self.activity]
        self.connect(aliases)

    def check_inputs(self):
        missing = set(self.instances) - set(self.power)
        physical = set(self.power) - set(self.instances)
        powered = [name for name in physical if self.power[name][4] != 0.0]
        if powered:
            fail(f"{self.run.name}: {len(powered)} powered instances of instances.tsv are not in final.v, "
                 f"for example {sorted(powered)[:3]}")
        print(f"[{self.run.name}]   {len(self.instances)} netlist instances, "
              f"{len(physical)} physical-only cells without power in instances.tsv")
        if missing:
            fail(f"{self.run.name}: {len(missing)} instances differ between final.v and instances.tsv, "
                 f"for example {sorted(missing)[:3]}")
        unknown = {cell for cell, _ in self.instances.values() if cell not in self.cells}
        if unknown:
            fail(f"{self.run.name}: no Liberty for {sorted(unknown)[:5]}")

    def connect(self, aliases):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, bits in connections.items():
                info = pin_info(self.cells, cell, pin)
                if info is None:
                    fail(f"{self.run.name}: pin {pin} of {cell} is not in its Liberty")
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if info["direction"] == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        for left, right in aliases:
            if left is not None and right is not None:
                self.loads[right].extend(self.loads.get(left, []))

    def pin_activity(self, instance, pin):
        key = instance.replace("/", ".") + "." + pin
        if key not in self.activity:
            fail(f"{self.run.name}: no activity for {instance}/{pin}")
        return self.activity[key]

    def output_net(self, instance):
        cell, connections = self.instances[instance]
        for pin, bits in connections.items():
            if pin_info(self.cells, cell, pin)["direction"] == "output":
                return bits[0] if bits else None
        return None

    def kind(self, instance):
        cell = self.instances[instance][0]
        info = self.cells[cell]
        if info["macro"] or cell.startswith("RM_") or cell == "bpf_partition":
            return "macro"
        if info["gate"] or "slgcp" in cell:
            return "gate"
        if info["sequential"]:
            return "flop"
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            return "buffer"
        return "logic"

    # Walk every clock tree from its port

    def trace_clocks(self):
        print(f"[{self.run.name}] tracing clock trees from {', '.join(port for _, _, port in self.clocks)}")
        self.tree = {}
        self.gates = {}
        self.sinks = {}
        self.net_region = {}
        self.odd_loads = []
        self.children = defaultdict(list)
        for clock, _, port in self.clocks:
            stack = [(port, clock, 0, None)]
            while stack:
                net, region, depth, parent = stack.pop()
                self.net_region[net] = region
                for instance, pin in self.loads.get(net, []):
                    kind = self.kind(instance)
                    info = pin_info(self.cells, self.instances[instance][0], pin)
                    if kind == "buffer":
                        self.tree[instance] = (region, depth + 1, net)
                        self.children[parent].append(instance)
                        output = self.output_net(instance)
                        if output is not None:
                            stack.append((output, region, depth + 1, instance))
                    elif kind == "gate" and info["clock"]:
                        self.gates[instance] = (region, depth + 1, net)
                        self.children[parent].append(instance)
                        output = self.output_net(instance)
                        if output is not None:
                            stack.append((output, instance, depth + 1, instance))
                    elif kind in ("flop", "macro") and (info["clock"] or kind == "macro"):
                        self.sinks[(instance, pin)] = (region, depth + 1, net)
                        self.children[parent].append((instance, pin))
                    else:
                        self.odd_loads.append((instance, pin, net))
        sink_count = Counter(kind for kind in (self.kind(i) for i, _ in self.sinks))
        print(f"[{self.run.name}]   {len(self.tree)} tree buffers, {len(self.gates)} gates, "
              f"{sink_count['flop']} flop and {sink_count['macro']} macro clock pins, "
              f"{len(self.odd_loads)} other loads")
        flops = [name for name in self.instances if self.kind(name) == "flop"]
        unclocked = [name for name in flops if not any((name, pin) in self.sinks for pin in ("CLK",))]
        if unclocked:
            fail(f"{self.run.name}: {len(unclocked)} flops not reached from a clock port, "
                 f"for example {unclocked[:3]}")

    # Split the power into classes

    def classify(self):
        print(f"[{self.run.name}] sorting power into classes")
        self.classes = Counter()
        self.instance_class = {}
        for name, (cell, internal, switching, leakage, total) in self.power.items():
            if name not in self.instances:
                continue
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{self.run.name}: {name} total is not the sum of its parts")
            kind = self.kind(name)
            if name in self.tree:
                group = "clock buffers"
            elif name in self.gates:
                group = "clock gates"
            elif kind == "flop":
                group = "sequential"
            elif kind == "macro":
                group = "SRAM macros"
            else:
                group = "combinational"
            self.instance_class[name] = group
            self.classes[group] += internal + switching
            self.classes["leakage"] += leakage
        self.total = sum(self.classes.values())

    # Estimate the clock part of a flop's internal power

    def fit_flops(self):
        print(f"[{self.run.name}] fitting flop internal power to clock and data activity")
        self.flop_model = {}
        by_cell = defaultdict(list)
        for name in self.instances:
            if self.kind(name) != "flop":
                continue
            cell = self.instances[name][0]
            clock = self.pin_activity(name, "CLK")[0]
            data = self.pin_activity(name, "D")[0]
            by_cell[cell].append((clock, data, self.power[name][1]))
        for cell, rows in by_cell.items():
            coefficients = least_squares([r[:2] for r in rows], [r[2] for r in rows])
            error = sum((coefficients[0] * r[0] + coefficients[1] * r[1] - r[2]) ** 2 for r in rows)
            spread = sum(r[2] ** 2 for r in rows)
            self.flop_model[cell] = coefficients
            print(f"[{self.run.name}]   {cell}: {len(rows)} flops, "
                  f"{coefficients[0] * 1e15:.2f} fJ per clock edge, {coefficients[1] * 1e15:.2f} fJ per D edge, "
                  f"{100 * error / spread:.1f}% of the squared power left unexplained")

    def flop_clock_power(self, name):
        cell = self.instances[name][0]
        clock = self.pin_activity(name, "CLK")[0]
        return self.flop_model[cell][0] * clock

    # Split clock net switching into wire and pin parts

    def net_parts(self, net, density):
        wire = self.wire.get(net, 0.0)
        sink_pins = 0.0
        tree_pins = 0.0
        for instance, pin in self.loads.get(net, []):
            capacitance = pin_info(self.cells, self.instances[instance][0], pin)["capacitance"]
            if (instance, pin) in self.sinks:
                sink_pins += capacitance
            else:
                tree_pins += capacitance
        factor = 0.5 * self.voltage ** 2 * density * 1e-12
        return {"wire": wire * factor, "sink pins": sink_pins * factor, "tree pins": tree_pins * factor,
                "wire_pf": wire}

    def clock_split(self):
        print(f"[{self.run.name}] splitting clock power into tree and sink pins")
        self.split = Counter()
        self.wire_pf = Counter()
        self.calc_check = [0.0, 0.0]
        for name in list(self.tree) + list(self.gates):
            net = self.output_net(name)
            if net is None:
                continue
            pin = "GCLK" if name in self.gates else "X" if "X" in self.instances[name][1] else "Y"
            density = self.pin_activity(name, pin)[0]
            parts = self.net_parts(net, density)
            self.calc_check[0] += parts["wire"] + parts["sink pins"] + parts["tree pins"]
            self.calc_check[1] += self.power[name][2]
            level = "gated" if self.net_region[net] not in {c for c, _, _ in self.clocks} else "root"
            self.wire_pf[level] += parts["wire_pf"]
            for part in ("wire", "sink pins", "tree pins"):
                self.split[part] += parts[part]
            self.split["tree internal"] += self.power[name][1]
        for clock, _, port in self.clocks:
            density = self.activity[port][0]
            parts = self.net_parts(port, density)
            self.wire_pf["port net"] += parts["wire_pf"]
        self.split["flop clock internal"] = sum(self.flop_clock_power(name) for name in self.instances
                                                if self.kind(name) == "flop")

    # Attribute clock cells to the units of their sinks

    def sinks_below(self):
        below = {}

        def visit(node):
            if node in below:
                return below[node]
            counts = Counter()
            if isinstance(node, tuple) and self.instances[node[0]][0] == "bpf_partition":
                counts["(partition clock pins)"] += 1
            elif isinstance(node, tuple):
                counts[unit_of(node[0], self.own)] += 1
            else:
                for child in self.children.get(node, []):
                    counts.update(visit(child))
            below[node] = counts
            return counts

        sys.setrecursionlimit(100000)
        for node in list(self.tree) + list(self.gates):
            visit(node)
        return below

    def by_unit(self):
        print(f"[{self.run.name}] attributing power to units")
        below = self.sinks_below()
        self.units = defaultdict(Counter)
        self.unit_flops = defaultdict(Counter)
        for name, (cell, internal, switching, leakage, total) in self.power.items():
            if name not in self.instances:
                continue
            group = self.instance_class[name]
            if group in ("clock buffers", "clock gates"):
                counts = below.get(name, Counter())
                weight = sum(counts.values())
                if weight == 0:
                    counts, weight = Counter({"(dummy clock loads)": 1}), 1
                for unit, count in counts.items():
                    self.units[unit][group] += (internal + switching) * count / weight
                    self.units[unit]["leakage"] += leakage * count / weight
            else:
                home = self.home(name)
                self.units[home][group] += internal + switching
                self.units[home]["leakage"] += leakage
        for name in self.instances:
            if self.kind(name) == "flop":
                unit = unit_of(name, self.own)
                self.unit_flops[unit]["all"] += 1
                if self.sinks[(name, "CLK")][0] in self.gates:
                    self.unit_flops[unit]["gated"] += 1

    def home(self, name, depth=0):
        if "/" in name or re.fullmatch(r"_\d+_", name) or "$" in name or depth > 30:
            return unit_of(name, self.own)
        cell, connections = self.instances[name]
        for pin, bits in connections.items():
            info = pin_info(self.cells, cell, pin)
            if info["direction"] != "input":
                continue
            for net in bits:
                if net in self.driver:
                    return self.home(self.driver[net][0], depth + 1)
        return "(ports and ties)"

    # Describe every clock region

    def regions(self):
        print(f"[{self.run.name}] measuring clock regions and gate duty")
        seen = set()
        for name in sorted(self.gates):
            if gate_of(name) not in seen:
                seen.add(gate_of(name))
                self.signals.append(name.replace("/", ".") + ".GATE")
        clock_density = {clock: self.activity[port][0] for clock, _, port in self.clocks}
        rows = defaultdict(lambda: Counter())
        for name, (region, _, _) in self.tree.items():
            rows[self.region_key(region)]["buffers"] += 1
            rows[self.region_key(region)]["power"] += self.power[name][1] + self.power[name][2]
        for name in self.gates:
            key = self.region_key(name)
            rows[key]["gates"] += 1
            rows[key]["power"] += self.power[name][1] + self.power[name][2]
            density, duty = self.pin_activity(name, "GCLK")
            gate_density, gate_duty = self.pin_activity(name, "GATE")
            root = self.root_of(name)
            rows[key]["open"] += density / clock_density[root]
            rows[key]["gate duty"] += gate_duty
        for (instance, pin), (region, _, _) in self.sinks.items():
            key = self.region_key(region)
            if self.kind(instance) == "flop":
                rows[key]["flops"] += 1
                rows[key]["power"] += self.flop_clock_power(instance)
            else:
                rows[key]["macros"] += 1
        for key, row in rows.items():
            if row["gates"]:
                row["open"] /= row["gates"]
                row["gate duty"] /= row["gates"]
            elif key in clock_density:
                row["open"] = 1.0
                row["gate duty"] = 1.0
        self.region_rows = rows

    def region_key(self, region):
        return gate_of(region) if region in self.gates else region

    def root_of(self, gate):
        region = self.gates[gate][0]
        while region in self.gates:
            region = self.gates[region][0]
        return region

    # Find registers that are clocked often and change rarely

    def candidates(self, limit):
        print(f"[{self.run.name}] looking for registers to gate")
        clock_density = {clock: self.activity[port][0] for clock, _, port in self.clocks}
        leaf_share = {}
        for name in self.tree:
            net = self.output_net(name)
            sinks = [load for load in self.loads.get(net, []) if load in self.sinks]
            if sinks:
                share = (self.power[name][1] + self.power[name][2]) / len(self.loads[net])
                for sink in sinks:
                    leaf_share[sink[0]] = share
        groups = defaultdict(lambda: {"flops": 0, "clock": 0.0, "toggle": 0.0, "max toggle": 0.0,
                                      "duty": 0.0, "unit": None})
        for name in self.instances:
            if self.kind(name) != "flop":
                continue
            region = self.sinks[(name, "CLK")][0]
            root = self.root_of(region) if region in self.gates else region
            cycles = clock_density[root] / 2
            clock_rate = self.pin_activity(name, "CLK")[0] / 2 / cycles
            toggle = self.pin_activity(name, "Q")[0] / cycles
            pin_cap = pin_info(self.cells, self.instances[name][0], "CLK")["capacitance"]
            pin_power = 0.5 * self.voltage ** 2 * pin_cap * 1e-12 * self.pin_activity(name, "CLK")[0]
            group = groups[register_of(name)]
            group["flops"] += 1
            group["clock"] += self.flop_clock_power(name) + pin_power + leaf_share.get(name, 0.0)
            group["toggle"] += toggle
            group["max toggle"] = max(group["max toggle"], toggle)
            group["duty"] += clock_rate
            group["unit"] = unit_of(name, self.own)
            group["gated"] = region in self.gates
        rows = []
        for register, group in groups.items():
            group["toggle"] /= group["flops"]
            group["duty"] /= group["flops"]
            enable = min(1.0, max(group["max toggle"], 2 * group["toggle"]))
            saving = group["clock"] * max(0.0, 1 - enable / group["duty"]) if group["duty"] else 0.0
            group["enable"] = enable
            group["saving"] = saving
            rows.append((register, group))
        self.register_groups = dict(rows)
        rows = [row for row in rows if row[1]["duty"] >= 0.5 and row[1]["toggle"] <= 0.1 and row[1]["flops"] >= 4]
        rows.sort(key=lambda row: -row[1]["saving"])
        return rows[:limit]

    # Split the tree by what each cell drives

    def tree_roles(self):
        roles = Counter()
        power = Counter()
        above_gates = Counter()
        below = self.sinks_below()
        only_gates = {}

        def feeds_only_gates(node):
            if node in only_gates:
                return only_gates[node]
            if isinstance(node, tuple):
                result = False
            elif node in self.gates:
                result = True
            else:
                children = self.children.get(node, [])
                result = bool(children) and all(feeds_only_gates(child) for child in children)
            only_gates[node] = result
            return result

        for name, (region, _, _) in self.tree.items():
            net = self.output_net(name)
            loads = self.loads.get(net, []) if net else []
            if not loads:
                role = "dummy load"
            elif any(load in self.sinks for load in loads):
                role = "leaf (drives clock pins)"
            elif any(load[0] in self.gates for load in loads):
                role = "drives gates"
            elif len(loads) == 1:
                role = "single-load stage"
            else:
                role = "branch"
            place = "ungated" if region not in self.gates else "gated"
            key = (place, role)
            roles[key] += 1
            power[key] += self.power[name][1] + self.power[name][2]
            power[key + ("internal",)] += self.power[name][1]
            if net is not None and loads:
                pin = "X" if "X" in self.instances[name][1] else "Y"
                parts = self.net_parts(net, self.pin_activity(name, pin)[0])
                power[key + ("wire",)] += parts["wire"]
                power[key + ("pins",)] += parts["sink pins"] + parts["tree pins"]
            if place == "ungated" and feeds_only_gates(name):
                counts = below[name]
                weight = sum(counts.values())
                for unit, count in counts.items():
                    above_gates[unit] += (self.power[name][1] + self.power[name][2]) * count / weight
        return roles, power, above_gates

    def edge_energy(self):
        energy = defaultdict(list)
        for name in self.tree:
            net = self.output_net(name)
            if net is None or not self.loads.get(net):
                continue
            cell = self.instances[name][0]
            pin = "X" if "X" in self.instances[name][1] else "Y"
            density = self.pin_activity(name, pin)[0]
            if density <= 0:
                continue
            load = self.wire.get(net, 0.0) + sum(
                pin_info(self.cells, self.instances[i][0], p)["capacitance"] for i, p in self.loads[net])
            energy[cell].append((self.power[name][1] / density, self.power[name][2] / density, load))
        return energy

    # Estimate how long a signal stays high and low

    def run_lengths(self, names):
        clock = max(self.activity[port][0] for _, _, port in self.clocks) / 2
        rows = []
        for name in names:
            if name not in self.activity:
                fail(f"{self.run.name}: no activity for {name}")
            density, duty = self.activity[name]
            if density == 0:
                rows.append((name, duty, None, None))
                continue
            rows.append((name, duty, 2 * duty / density * clock, 2 * (1 - duty) / density * clock))
        return rows

    # Count the tree buffers by level and size

    def buffer_sizes(self):
        sizes = Counter()
        power = Counter()
        for name in self.tree:
            cell = self.instances[name][0]
            dummy = self.output_net(name) is None or not self.loads.get(self.output_net(name))
            key = (cell, "dummy load" if dummy else "driver")
            sizes[key] += 1
            power[key] += self.power[name][1] + self.power[name][2]
        return sizes, power

    # Collect gate duty and SRAM enables

    def idle(self):
        clock_density = {clock: self.activity[port][0] for clock, _, port in self.clocks}
        rows = {}
        for name in self.gates:
            key = gate_of(name)
            density, duty = self.pin_activity(name, "GCLK")
            rows[key] = density / clock_density[self.root_of(name)]
        memories = {}
        for name in self.instances:
            cell = self.instances[name][0]
            if cell.startswith("RM_"):
                memories[name] = {pin: self.pin_activity(name, pin) for pin in ("A_CLK", "A_MEN", "A_REN", "A_WEN")}
        return rows, memories


def least_squares(rows, targets):
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * t for r, t in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-300:
            return [0.0] * size
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


# Print the tables

def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        print("  ".join(str(x).rjust(w) if isinstance(x, str) and re.fullmatch(r"-?[\d.,%]+", x)
                        else str(x).ljust(w) for x, w in zip(row, widths)))


def report(level, limit):
    name = level.run.name
    figures = level.report["figures"]
    rows = [[group, f"{mw(level.classes[group]):.3f}", f"{100 * level.classes[group] / level.total:.1f}%"]
            for group in CLASSES]
    rows.append(["total", f"{mw(level.total):.3f}", "100.0%"])
    table(f"{name}: power by class (mW)", ["class", "mW", "share"], rows)
    print(f"report.json: power {figures['power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
          f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
          f"macro {figures['macro_power_mw']:.3f}, leakage {figures['leakage_power_mw']:.4f} mW")

    units = sorted(level.units, key=lambda unit: -sum(level.units[unit].values()))
    rows = []
    for unit in units:
        row = level.units[unit]
        flops = level.unit_flops.get(unit, Counter())
        rows.append([unit] + [f"{mw(row[group]):.3f}" for group in CLASSES] +
                    [f"{mw(sum(row.values())):.3f}", str(flops["all"]), str(flops["gated"]),
                     f"{100 * flops['gated'] / flops['all']:.0f}%" if flops["all"] else "-"])
    table(f"{name}: power by unit (mW), clock cells shared by the sinks below them",
          ["unit"] + CLASSES + ["total", "flops", "gated", "gated share"], rows)

    rows = []
    for key, row in sorted(level.region_rows.items(), key=lambda item: -item[1]["power"]):
        rows.append([key, str(row["gates"]), str(row["buffers"]), str(row["flops"]), str(row["macros"]),
                     f"{row['open']:.4f}", f"{row['gate duty']:.4f}", f"{mw(row['power']):.3f}"])
    table(f"{name}: power by clock region (gate, buffers below it and flop clock pins, mW)",
          ["region", "gates", "buffers", "flops", "macros", "GCLK open", "GATE duty", "mW"], rows)

    split = level.split
    tree = split["tree internal"] + split["wire"] + split["tree pins"]
    sink = split["sink pins"] + split["flop clock internal"]
    rows = [["buffer and gate internal", f"{mw(split['tree internal']):.3f}"],
            ["clock wires", f"{mw(split['wire']):.3f}"],
            ["buffer and gate input pins", f"{mw(split['tree pins']):.3f}"],
            ["tree total", f"{mw(tree):.3f}"],
            ["flop and SRAM clock pins (switching)", f"{mw(split['sink pins']):.3f}"],
            ["flop internal, clock part (fit)", f"{mw(split['flop clock internal']):.3f}"],
            ["sink total", f"{mw(sink):.3f}"],
            ["tree share", f"{100 * tree / (tree + sink):.1f}%"]]
    table(f"{name}: clock power, tree against sink pins (mW)", ["part", "mW"], rows)
    print(f"switching recomputed from SPEF and pin caps: {mw(level.calc_check[0]):.3f} mW against "
          f"{mw(level.calc_check[1]):.3f} mW in instances.tsv for the same clock drivers")
    print("clock wire capacitance (typical SPEF): " +
          ", ".join(f"{key} {value:.2f} pF" for key, value in sorted(level.wire_pf.items())))

    sizes, power = level.buffer_sizes()
    depth = Counter(depth for _, depth, _ in level.tree.values())
    rows = [[cell, role, str(count), f"{mw(power[(cell, role)]):.3f}"]
            for (cell, role), count in sorted(sizes.items(), key=lambda item: -power[item[0]])]
    table(f"{name}: clock tree cells by size", ["cell", "role", "count", "mW"], rows)
    print("tree cells by depth from the port: " + ", ".join(f"{d}:{n}" for d, n in sorted(depth.items())))
    if level.odd_loads:
        print(f"clock reaches {len(level.odd_loads)} other pins, for example "
              f"{[f'{i}/{p}' for i, p, _ in level.odd_loads[:3]]}")

    roles, role_power, above_gates = level.tree_roles()
    rows = [[place, role, str(count)] + [f"{mw(role_power[(place, role) + part]):.3f}"
                                         for part in ((), ("internal",), ("wire",), ("pins",))]
            for (place, role), count in sorted(roles.items(), key=lambda item: -role_power[item[0]])]
    table(f"{name}: clock tree cells by role (mW with the wire and pins they drive)",
          ["region", "role", "count", "mW", "internal", "wire", "pins"], rows)
    capacitance = {cell: pin_info(level.cells, cell, "A")["capacitance"]
                   for cell in ("sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")}
    print("buffer input capacitance: " + ", ".join(f"{cell} {1e3 * value:.1f} fF" for cell, value in capacitance.items()))
    rows = [[unit, f"{mw(value):.3f}"] for unit, value in sorted(above_gates.items(), key=lambda item: -item[1])]
    table(f"{name}: ungated tree cells that feed only clock gates, by unit of the flops behind them (mW)",
          ["unit", "mW"], rows)

    rows = []
    for cell, values in sorted(level.edge_energy().items()):
        count = len(values)
        rows.append([cell, str(count), f"{1e15 * sum(v[0] for v in values) / count:.1f}",
                     f"{1e15 * sum(v[1] for v in values) / count:.1f}", f"{1e3 * sum(v[2] for v in values) / count:.1f}"])
    table(f"{name}: clock tree cells, mean energy per output edge (fJ) and load (fF)",
          ["cell", "count", "internal fJ", "switching fJ", "load fF"], rows)

    rows = []
    for signal, duty, high, low in level.run_lengths(level.signals):
        rows.append([signal, f"{duty:.4f}", "-" if high is None else f"{high:.0f}", "-" if low is None else f"{low:.0f}"])
    table(f"{name}: mean run lengths from activity (cycles high, cycles low)",
          ["signal", "duty", "high", "low"], rows)

    rows = []
    for register, group in level.candidates(limit):
        rows.append([register, group["unit"], str(group["flops"]), f"{group['duty']:.3f}",
                     f"{group['toggle']:.4f}", f"{group['max toggle']:.4f}", f"{group['enable']:.3f}",
                     f"{mw(group['clock']):.3f}", f"{mw(group['saving']):.3f}"])
    table(f"{name}: registers clocked on most cycles whose Q rarely changes (clock power and saving in mW)",
          ["register", "unit", "flops", "clock duty", "Q toggle", "max bit", "est. enable",
           "clock mW", "saving mW"], rows)

    gates, memories = level.idle()
    if memories:
        rows = [[memory] + [f"{pins[pin][0]:.4g} / {pins[pin][1]:.4f}" for pin in ("A_CLK", "A_MEN", "A_REN", "A_WEN")]
                + [f"{mw(level.power[memory][1] + level.power[memory][2]):.4f}"]
                for memory, pins in sorted(memories.items())]
        table(f"{name}: SRAM pins, toggles per second / duty, and macro power (mW)",
              ["macro", "A_CLK", "A_MEN", "A_REN", "A_WEN", "mW"], rows)


def main():
    parser = argparse.ArgumentParser(description="Split sign-off power into clock, unit and region parts.")
    parser.add_argument("levels", nargs="*", default=LEVELS, help="sign-off run folders under build/signoff_runs")
    parser.add_argument("--runs", type=Path, default=RUNS)
    parser.add_argument("--liberty", type=Path, default=STDCELL_LIB)
    parser.add_argument("--candidates", type=int, default=25)
    parser.add_argument("--json", type=Path, help="also write the figures as JSON")
    arguments = parser.parse_args()

    results = {}
    for name in arguments.levels:
        run = arguments.runs / name
        if not run.is_dir():
            fail(f"missing run folder {run}")
        own = json.loads(need(run / "report.json").read_text())["top"]
        level = Level(run, own, arguments.liberty)
        level.trace_clocks()
        level.classify()
        level.fit_flops()
        level.clock_split()
        level.by_unit()
        level.regions()
        report(level, arguments.candidates)
        results[name] = {
            "classes_mw": {group: mw(level.classes[group]) for group in CLASSES},
            "units_mw": {unit: {group: mw(value) for group, value in row.items()} for unit, row in level.units.items()},
            "unit_flops": {unit: dict(row) for unit, row in level.unit_flops.items()},
            "regions": {key: dict(row) for key, row in level.region_rows.items()},
            "clock_split_mw": {key: mw(value) for key, value in level.split.items()},
            "clock_wire_pf": dict(level.wire_pf),
            "registers": {key: {k: v for k, v in group.items()} for key, group in level.register_groups.items()},
            "gate_open": level.idle()[0],
        }
        print(f"[{name}] done")
    if arguments.json:
        arguments.json.write_text(json.dumps(results, indent=1, default=str))
        print(f"wrote {arguments.json}")


if __name__ == "__main__":
    main()
