#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

ALLOWANCE_W = 5e-3
CLOCK_OUTPUT_PORTS = ("dac_clk",)
MACRO_CLOCK_PINS = (("clk0", "csb0"), ("clk1", "csb1"))
STROBE_UNITS = ("u_rrc_filter", "u_linear_fir", "u_predistorter", "u_interpolator", "u_ts_input",
                "u_randomizer", "u_rs_encoder", "u_interleaver")
SOLVER_PHASES = {
    "idle": ((0, 0),),
    "lag search": ((5, 8), (93, 94)),
    "build": ((9, 16), (106, 106)),
    "factorization": ((17, 59),),
    "substitution": ((60, 70),),
    "captures, fraction, output passes and swap": ((1, 4), (71, 92), (95, 105)),
}
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
GATE_SLEW_NS = 0.1
GATE_LOAD_PF = 0.03
PORT_GATE_WIRE_PF = 0.005
MINIMUM_GROUP = 2
SPARE_FLOPS = 50
SPARE_FLOP_CELL = "sky130_fd_sc_hd__sdfrtp_1"


def fail(message):
    print(f"FAIL power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;', re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    library = {"cells": {}, "attributes": {}}
    stack = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if text[position:match.start()].strip():
            fail(f"{path}: cannot parse near {text[position:match.start()].strip()[:60]!r}")
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "groups": []}
            if stack:
                stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif stack:
            name = match.group(3) or match.group(5)
            value = match.group(4) if match.group(3) else match.group(6)
            value = value.strip().strip('"') if match.group(3) else value.strip()
            stack[-1]["attributes"].setdefault(name, []).append(value)
            if len(stack) == 1:
                library["attributes"][name] = value
        if len(stack) == 1 and match.group(1) == "library":
            library["root"] = stack[0]
    if stack or text[position:].strip():
        fail(f"{path}: truncated")
    root = library.get("root")
    if root is None:
        fail(f"{path}: no library group")
    for cell in root["groups"]:
        if cell["kind"] == "cell":
            library["cells"][cell["name"]] = describe_cell(cell)
    units = library["attributes"]
    capacitance = re.match(r'\s*([\d.]+)\s*,\s*"?(\w+)', units.get("capacitive_load_unit", ""))
    voltage = re.match(r'"?\s*([\d.]+)\s*(\w+)', units.get("voltage_unit", ""))
    if not capacitance or not voltage or capacitance.group(2).lower() != "pf" or voltage.group(2) != "V":
        fail(f"{path}: energy unit is not pF times V^2")
    library["energy_j"] = float(capacitance.group(1)) * 1e-12 * float(voltage.group(1)) ** 2
    return library


def describe_cell(group):
    cell = {"pins": {}, "sequential": False,
            "clock_gate": "clock_gating_integrated_cell" in group["attributes"]}
    for child in group["groups"]:
        if child["kind"] in ("ff", "latch"):
            cell["sequential"] = not cell["clock_gate"]
        if child["kind"] in ("pin", "bus") and "[" not in child["name"]:
            attributes = child["attributes"]
            cell["pins"][child["name"]] = {
                "direction": attributes.get("direction", ["?"])[0],
                "clock": attributes.get("clock", ["false"])[0] == "true",
                "capacitance": float(attributes.get("capacitance", ["0"])[0]),
                "power": [power for power in child["groups"] if power["kind"] == "internal_power"],
            }
    return cell


def table_values(group):
    values = group["attributes"].get("values")
    if not values:
        fail(f"power table {group['name']} has no values")
    return [[float(number) for number in row.split(",")] for row in re.findall(r'"([^"]*)"', values[0])]


def edge_energy(pin, kind, slew, load=None):
    energies = []
    for power in pin["power"]:
        for table in power["groups"]:
            if table["kind"] != kind:
                continue
            rows = table_values(table)
            if "index_1" not in table["attributes"]:
                energies.append(rows[0][0])
                continue
            slews = axis(table, "index_1")
            if len(rows) == 1:
                rows = [[value] for value in rows[0]]
            row = interpolate(slews, rows, slew)
            if "index_2" in table["attributes"]:
                if load is None:
                    fail(f"{kind} table needs a load")
                row = interpolate(axis(table, "index_2"), [[value] for value in row], load)
            energies.append(row[0])
    if not energies:
        fail(f"no {kind} table")
    return energies


def axis(table, name):
    return [float(number) for number in re.findall(r"[-\d.eE+]+", table["attributes"][name][0])]


def interpolate(points, rows, at):
    if len(points) != len(rows):
        fail("power table does not match its index")
    low = 0
    while low < len(points) - 2 and at > points[low + 1]:
        low += 1
    weight = (at - points[low]) / (points[low + 1] - points[low])
    return [a + weight * (b - a) for a, b in zip(rows[low], rows[low + 1])]


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{},;.:#]|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    ports = {}
    instances = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            fail(f"{path}: expected {expected!r}, found {token!r} after {' '.join(tokens[position - 8:position])}")
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            nets = []
            while True:
                nets.extend(expression())
                if take() == "}":
                    return nets
        if token == ")":
            position_back()
            return []
        if re.match(r"\d+'", token):
            return [None]
        net = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            net = f"{net}[{index}]"
        return [net]

    def position_back():
        nonlocal position
        position -= 1

    take("module")
    module = take()
    while take() != ";":
        pass
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = range(min(high, low), max(high, low) + 1)
            names = []
            while True:
                names.append(name(take()))
                if take() == ";":
                    break
            if keyword != "wire":
                for base in names:
                    for bit in ([f"{base}[{index}]" for index in width] if width else [base]):
                        ports[bit] = keyword
            continue
        cell = keyword
        instance = name(take())
        take("(")
        pins = {}
        if tokens[position] != ")":
            while True:
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression()
                take(")")
                if take() != ",":
                    position_back()
                    break
        take(")")
        take(";")
        if instance in instances:
            fail(f"{path}: instance {instance} given twice")
        instances[instance] = (cell, pins)
    if not instances:
        fail(f"{path}: module {module} has no instances")
    return ports, instances


# activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            if "set_power_pin_activity" not in line or not lines[-1].startswith("}"):
                fail(f"{path}:{number}: the closing block is not complete")
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            activity[key] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    else:
        fail(f"{path}: no closing block, so the file is truncated")
    return activity


# power table

POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    power = {}
    lines = read_text(path).split("\n")
    if lines[0] != POWER_HEADER:
        fail(f"{path}:1: header is not {POWER_HEADER!r}")
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: last line has no end, so the file is truncated")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
        power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


# rtl

OUTPUT_DECLARATION = re.compile(
    r"\boutput\s+(?:wire|reg)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=,\s*(?:input|output|inout)\b|$)", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*?)\);", re.S | re.M)


def read_rtl_drivers(rtl_dir, top):
    outputs = {}
    top_text = None
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.v"))):
        text = re.sub(r"//[^\n]*", " ", read_text(path))
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\);", text, re.S):
            names = set()
            for declaration in OUTPUT_DECLARATION.finditer(module.group(2)):
                names.update(word for word in re.split(r"[\s,]+", declaration.group(1)) if word)
            outputs[module.group(1)] = names
            if module.group(1) == top:
                top_text = text
    if top_text is None:
        fail(f"no module {top} under {rtl_dir}")
    drivers = {}
    for instance in INSTANCE.finditer(top_text):
        module, name, body = instance.groups()
        if module not in outputs:
            fail(f"no module {module} for {name} under {rtl_dir}")
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            if connection.group(1) in outputs[module]:
                for wire in re.findall(r"[A-Za-z_]\w*", connection.group(2)):
                    drivers[wire] = name
    return drivers


# design

def base_name(instance):
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", instance)


class Design:
    def __init__(self, arguments):
        self.library = read_liberty(arguments.liberty)
        self.cells = dict(self.library["cells"])
        self.macro_energy = {}
        self.ports, self.instances = read_netlist(arguments.netlist)
        self.activity = read_activity(arguments.activity)
        self.power = read_instances(arguments.instances)
        self.drivers = read_rtl_drivers(arguments.rtl, "corncrake_exc")
        self.read_macros(arguments.sram_liberty)
        self.connect()
        self.classify()
        self.trace_clocks()
        self.attribute()

    def read_macros(self, folder):
        for cell in sorted({cell for cell, _ in self.instances.values() if cell not in self.cells}):
            path = os.path.join(folder, f"{cell}_TT_1p8V_25C.lib")
            if not os.path.isfile(path):
                fail(f"cell {cell} is in no liberty (looked for {path})")
            library = read_liberty(path)
            if cell not in library["cells"]:
                fail(f"{path} has no cell {cell}")
            self.cells[cell] = library["cells"][cell]
            energies = {}
            for pin, _ in MACRO_CLOCK_PINS:
                values = {value for kind in ("rise_power", "fall_power")
                          for value in edge_energy(self.cells[cell]["pins"][pin], kind, 0.0)}
                if len(values) != 1:
                    fail(f"{path}: {pin} energy depends on the pin state ({sorted(values)})")
                energies[pin] = values.pop() * library["energy_j"]
            self.macro_energy[cell] = energies

    def connect(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.sinks[port].append((None, port))
        for instance, (cell, pins) in self.instances.items():
            if cell not in self.cells:
                fail(f"instance {instance} of cell {cell} has no liberty")
            for pin, nets in pins.items():
                description = self.cells[cell]["pins"].get(pin)
                if description is None:
                    fail(f"cell {cell} has no pin {pin} ({instance})")
                for net in nets:
                    if net is None:
                        continue
                    if description["direction"] == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net][0]} and {instance}")
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))

    def classify(self):
        self.kind = {}
        for instance, (cell, _) in self.instances.items():
            description = self.cells[cell]
            if cell in self.macro_energy:
                kind = "macro"
            elif description["sequential"]:
                kind = "sequential"
            elif not any(pin["direction"] == "output" for pin in description["pins"].values()):
                kind = "physical"
            else:
                kind = "combinational"
            self.kind[instance] = kind
        for instance, (_, internal, switching, leakage) in self.power.items():
            if instance not in self.instances and (internal or switching or leakage):
                fail(f"instance {instance} draws power but is not in the netlist")
        for instance in self.instances:
            if self.kind[instance] != "physical" and instance not in self.power:
                fail(f"instance {instance} of the netlist is missing from the power table")

    def output_nets(self, instance):
        cell, pins = self.instances[instance]
        return [net for pin, nets in pins.items() if self.cells[cell]["pins"][pin]["direction"] == "output"
                for net in nets if net is not None]

    def input_nets(self, instance, clock_only=False):
        cell, pins = self.instances[instance]
        description = self.cells[cell]["pins"]
        return [net for pin, nets in pins.items() if description[pin]["direction"] != "output"
                and (not clock_only or description[pin]["clock"]) for net in nets if net is not None]

    def trace_clocks(self):
        # clock sinks are the liberty clock pins of registers and macros, and the forwarded clock port
        self.tree = set()
        self.tree_inputs = {}
        pending = list(CLOCK_OUTPUT_PORTS)
        for instance, (cell, pins) in self.instances.items():
            if self.kind[instance] in ("sequential", "macro"):
                pending.extend(net for pin, nets in pins.items() if self.cells[cell]["pins"][pin]["clock"]
                               for net in nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None or self.kind[instance] in ("sequential", "macro"):
                continue
            cell, pins = self.instances[instance]
            description = self.cells[cell]
            inputs = [name for name, pin in description["pins"].items() if pin["direction"] != "output"]
            if not inputs:
                continue
            if description["clock_gate"]:
                carrying = [name for name in inputs if description["pins"][name]["clock"]]
            elif len(inputs) == 1:
                carrying = inputs
            elif set(inputs) == {"A0", "A1", "S"}:
                carrying = ["A0", "A1"]
            else:
                fail(f"a clock passes through {instance} ({cell}), which is no buffer, inverter, mux or gate")
            self.tree.add(instance)
            self.kind[instance] = "tree"
            self.tree_inputs[instance] = [net for name in carrying for net in pins.get(name, []) if net]
            pending.extend(self.tree_inputs[instance])
        self.gate_of = {instance: self.gate_above(instance) for instance in self.instances
                        if self.kind[instance] == "sequential"}

    def gate_above(self, instance):
        nets = self.input_nets(instance, clock_only=True)
        while nets:
            driver, _ = self.driver.get(nets[0], (None, None))
            if driver is None or driver not in self.tree:
                return None
            if self.cells[self.instances[driver][0]]["clock_gate"]:
                return driver
            nets = self.tree_inputs[driver]
        return None

    def clock_leaf(self, instance):
        nets = self.input_nets(instance, clock_only=True)
        driver, _ = self.driver.get(nets[0], (None, None)) if nets else (None, None)
        return driver

    # units

    def named_unit(self, instance):
        head = instance.split(".")[0]
        if head.startswith("spare_"):
            return "spares"
        if "." in instance and head.startswith("u_") and not re.fullmatch(r"u_clock_gate_\d+", head):
            return head
        if self.kind[instance] == "sequential":
            return self.drivers.get(base_name(instance))
        return None

    def attribute(self):
        self.unit = {}
        self.forward = {}
        for instance in self.instances:
            unit = self.named_unit(instance)
            if unit:
                self.unit[instance] = {unit: 1.0}
        self.tree_units = {}
        for instance in sorted(self.instances):
            if instance not in self.unit and self.kind[instance] == "tree":
                self.unit[instance] = self.tree_distribution(instance)
        for instance in sorted(self.instances):
            head = instance.split(".")[0]
            if instance not in self.unit and re.fullmatch(r"u_clock_gate_\d+", head):
                gate = f"{head}.u_gate"
                if gate not in self.tree:
                    fail(f"{instance} belongs to no clock gate")
                self.unit[instance] = self.unit[gate]
        for instance in sorted(self.instances):
            if instance in self.unit or self.kind[instance] == "physical":
                continue
            distribution = self.data_distribution(instance)
            if not distribution:
                distribution = self.fanin_distribution(instance)
            if not distribution:
                fail(f"cannot attribute {instance} ({self.instances[instance][0]}) to a unit")
            self.unit[instance] = distribution
        for instance in sorted(self.instances):
            if self.kind[instance] == "physical" and instance not in self.unit:
                distribution = merge(self.net_distribution(net) for net in self.input_nets(instance))
                if not distribution:
                    driven = [self.driver.get(net, (None, None))[0] for net in self.input_nets(instance)]
                    distribution = merge(self.unit.get(driver, {}) for driver in driven if driver)
                if not distribution:
                    fail(f"cannot attribute {instance} ({self.instances[instance][0]}) to a unit")
                self.unit[instance] = distribution

    def tree_distribution(self, root):
        counts = self.tree_units.get(root)
        if counts is not None:
            return normalize(counts)
        order = []
        stack = [root]
        while stack:
            instance = stack.pop()
            order.append(instance)
            for net in self.output_nets(instance):
                for sink, _ in self.sinks.get(net, []):
                    if sink in self.tree and sink not in self.tree_units:
                        stack.append(sink)
        for instance in reversed(order):
            counts = collections.Counter()
            for net in self.output_nets(instance):
                for sink, pin in self.sinks.get(net, []):
                    if sink is None:
                        counts["ports"] += 1
                    elif sink in self.tree:
                        counts.update(self.tree_units[sink])
                    elif self.cells[self.instances[sink][0]]["pins"][pin]["clock"]:
                        unit = self.named_unit(sink)
                        if not unit:
                            distribution = self.data_distribution(sink) or self.fanin_distribution(sink)
                            if not distribution:
                                fail(f"cannot attribute register {sink} to a unit")
                            unit = max(distribution.items(), key=lambda item: item[1])[0]
                        counts[unit] += 1
            self.tree_units[instance] = counts
        counts = self.tree_units[root]
        if not counts or set(counts) == {"ports"}:
            # a clock forwarded to a port goes with the unit that drives it
            instance = root
            while instance is not None and not self.named_unit(instance):
                nets = self.input_nets(instance)
                instance = self.driver.get(nets[0], (None, None))[0] if nets else None
            if instance is None:
                fail(f"cannot attribute clock cell {root} to a unit")
            return {self.named_unit(instance): 1.0}
        return normalize(counts)

    def sink_distribution(self, sink, pin):
        if sink in self.unit:
            return self.unit[sink]
        if self.kind[sink] == "physical":
            return None
        if sink in self.tree:
            return self.tree_distribution(sink)
        return self.forward.get(sink)

    def data_distribution(self, root):
        stack = [(root, False)]
        active = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in self.forward:
                continue
            if not expanded:
                active.add(instance)
                stack.append((instance, True))
                for net in self.output_nets(instance):
                    for sink, pin in self.sinks.get(net, []):
                        if sink is None or sink in self.unit or sink in self.tree or self.kind[sink] == "physical":
                            continue
                        if sink in active and sink not in self.forward:
                            if self.kind[sink] != "sequential":
                                fail(f"combinational loop through {sink}")
                            continue
                        if sink not in self.forward:
                            stack.append((sink, False))
                continue
            parts = []
            for net in self.output_nets(instance):
                for sink, pin in self.sinks.get(net, []):
                    if sink is None:
                        continue
                    distribution = self.sink_distribution(sink, pin)
                    if distribution:
                        parts.append(distribution)
            self.forward[instance] = merge(parts)
            active.discard(instance)
        return self.forward[root]

    def fanin_distribution(self, instance, depth=0):
        parts = []
        for net in self.input_nets(instance):
            driver, _ = self.driver.get(net, (None, None))
            if driver is None:
                continue
            if driver in self.unit:
                parts.append(self.unit[driver])
            elif self.forward.get(driver):
                parts.append(self.forward[driver])
            elif depth < 16 and self.kind[driver] == "combinational":
                parts.append(self.fanin_distribution(driver, depth + 1))
        return merge(parts)

    def net_distribution(self, net):
        parts = []
        for sink, pin in self.sinks.get(net, []):
            if sink is not None and self.kind[sink] != "physical":
                distribution = self.sink_distribution(sink, pin)
                if distribution:
                    parts.append(distribution)
        return merge(parts)


def normalize(counts):
    counts = {key: value for key, value in counts.items() if key != "ports"}
    total = sum(counts.values())
    return {key: value / total for key, value in counts.items()} if total else {}


def merge(parts):
    total = collections.Counter()
    count = 0
    for part in parts:
        if part:
            total.update(part)
            count += 1
    return {key: value / count for key, value in total.items()} if count else {}


# registers and tree

def has_enable(instance):
    return "$" in instance and "E_" in instance.rsplit("$", 1)[1]


class Analysis:
    def __init__(self, design):
        self.design = design
        core = design.activity.get("core_clk")
        if not core or core[0] <= 0:
            fail("no activity on core_clk")
        self.frequency = core[0] / 2
        self.voltage = float(design.library["attributes"].get("nom_voltage", "0"))
        if not self.voltage:
            fail("the liberty gives no nom_voltage")
        self.registers = sorted(design.gate_of)
        self.register_unit = {register: max(design.unit[register].items(), key=lambda item: item[1])[0]
                              for register in self.registers}
        self.sram_outputs = self.find_sram_outputs()
        self.leaf_sinks = collections.defaultdict(list)
        for register in self.registers:
            leaf = design.clock_leaf(register)
            if leaf in design.tree:
                self.leaf_sinks[leaf].append(register)
        for instance, (_, pins) in design.instances.items():
            if design.kind[instance] == "macro":
                for pin, _ in MACRO_CLOCK_PINS:
                    leaf = design.driver.get(pins[pin][0], (None, None))[0]
                    if leaf in design.tree:
                        self.leaf_sinks[leaf].append(instance)

    def dynamic(self, instance):
        _, internal, switching, _ = self.design.power[instance]
        return internal + switching

    def rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.design.activity:
            fail(f"no activity on {key}")
        return self.design.activity[key]

    def leaf_share(self, register):
        leaf = self.design.clock_leaf(register)
        sinks = self.leaf_sinks.get(leaf)
        return self.dynamic(leaf) / len(sinks) if sinks else 0.0

    def find_sram_outputs(self):
        design = self.design
        outputs = set()
        for instance, (cell, pins) in design.instances.items():
            if design.kind[instance] != "macro":
                continue
            pending = [net for pin, nets in pins.items()
                       if design.cells[cell]["pins"][pin]["direction"] == "output" for net in nets if net]
            while pending:
                for sink, _ in design.sinks.get(pending.pop(), []):
                    if sink is None:
                        continue
                    if design.kind[sink] == "sequential":
                        outputs.add(sink)
                    elif design.kind[sink] == "combinational" and len(design.input_nets(sink)) == 1:
                        pending.extend(design.output_nets(sink))
        return outputs

    def register(self, name):
        found = [register for register in self.registers if base_name(register) == name]
        if not found:
            fail(f"no register {name} in the netlist")
        return found

    def probability(self, name):
        values = [self.rate(register, "Q") for register in self.register(name)]
        if len(values) != 1:
            fail(f"{name} is not a single register")
        return values[0][1]

    # saving when a set of registers is clocked behind gates that stay closed

    def tree_saving(self, covered):
        design = self.design
        below = {}

        def count(instance):
            if instance in below:
                return below[instance]
            total = covered_count = 0
            for net in design.output_nets(instance):
                for sink, pin in design.sinks.get(net, []):
                    if sink is None:
                        total += 1
                    elif sink in design.tree and not design.cells[design.instances[sink][0]]["clock_gate"]:
                        sink_total, sink_covered = count(sink)
                        total += sink_total
                        covered_count += sink_covered
                    elif design.cells[design.instances[sink][0]]["pins"][pin]["clock"]:
                        total += 1
                        covered_count += sink in covered
            below[instance] = (total, covered_count)
            return below[instance]

        leaves = others = 0.0
        for instance in sorted(design.tree):
            if design.cells[design.instances[instance][0]]["clock_gate"]:
                continue
            total, covered_count = count(instance)
            share = self.dynamic(instance) * covered_count / total if covered_count else 0.0
            if instance in self.leaf_sinks:
                leaves += share
            elif covered_count == total:
                others += share
        return leaves, others

    def logic_saving(self, covered):
        design = self.design
        quiet = set(covered)
        pending = list(covered)
        while pending:
            instance = pending.pop()
            for net in design.output_nets(instance):
                for sink, _ in design.sinks.get(net, []):
                    if sink is None or sink in quiet or design.kind[sink] != "combinational":
                        continue
                    if all(self.net_quiet(input_net, quiet) for input_net in design.input_nets(sink)):
                        quiet.add(sink)
                        pending.append(sink)
        return sum(self.dynamic(instance) for instance in quiet - set(covered))

    def net_quiet(self, net, quiet):
        driver, pin = self.design.driver.get(net, (None, None))
        if driver is None:
            return self.design.activity.get(net, (1, 0))[0] == 0
        return driver in quiet or self.rate(driver, pin)[0] == 0

    def gate_regions(self, covered):
        regions = set()
        for register in covered:
            instance = self.design.clock_leaf(register)
            while instance in self.design.tree:
                nets = self.design.tree_inputs[instance]
                parent = self.design.driver.get(nets[0], (None, None))[0]
                fanout = sum(len(self.design.sinks.get(net, [])) for net in self.design.output_nets(parent)) \
                    if parent in self.design.tree else 0
                if fanout > 1 or parent not in self.design.tree:
                    regions.add(parent)
                    break
                instance = parent
        return len(regions)

    # clock gate from the liberty

    def gate_cost(self, open_fraction, load):
        cell = self.design.cells.get(GATE_CELL)
        if not cell:
            fail(f"no {GATE_CELL} in the liberty")
        energy = self.design.library["energy_j"]
        clock_pin = cell["pins"]["CLK"]
        edge = sum(sum(edge_energy(clock_pin, kind, GATE_SLEW_NS)) for kind in ("rise_power", "fall_power"))
        closed = edge * energy * self.frequency \
            + 0.5 * clock_pin["capacitance"] * 1e-12 * self.voltage ** 2 * 2 * self.frequency
        output = sum(sum(edge_energy(cell["pins"]["GCLK"], kind, GATE_SLEW_NS, load))
                     for kind in ("rise_power", "fall_power"))
        opened = output * energy * self.frequency + 0.5 * load * 1e-12 * self.voltage ** 2 * 2 * self.frequency
        return closed + open_fraction * opened


# output

def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append((("   * - " if column == 0 else "     - ") + str(cell)).rstrip())
    print("\n".join(lines) + "\n")


def mw(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def percent(fraction):
    return f"{fraction * 100:.2f}"


def sram_ports(analysis):
    design = analysis.design
    ports = []
    for instance in sorted(name for name, kind in design.kind.items() if kind == "macro"):
        cell, pins = design.instances[instance]
        internal = design.power[instance][1]
        computed = 0.0
        for clock, select in MACRO_CLOCK_PINS:
            driver = design.driver.get(pins[clock][0], (None, None))[0]
            if driver not in design.tree:
                continue
            edges = analysis.rate(instance, clock)[0]
            power = edges * design.macro_energy[cell][clock]
            computed += power
            ports.append({"instance": instance, "cell": cell, "port": clock, "select": select, "power": power,
                          "energy": design.macro_energy[cell][clock],
                          "duty": 1 - analysis.rate(instance, select)[1],
                          "pin": design.cells[cell]["pins"][clock]["capacitance"]})
        if abs(computed - internal) > 1e-3 * internal:
            fail(f"{instance}: the power table gives {internal * 1e3:.3f} mW of internal power, and its connected "
                 f"port clocks at the liberty's energy give {computed * 1e3:.3f} mW")
    return ports


def registers_by_unit(analysis):
    per_unit = collections.defaultdict(list)
    for register in analysis.registers:
        per_unit[analysis.register_unit[register]].append(register)
    return per_unit


def strobe_groups(analysis, per_unit):
    groups = {}
    for unit in STROBE_UNITS:
        enabled = collections.defaultdict(list)
        every_cycle = []
        for register in per_unit.get(unit, []):
            if analysis.design.gate_of[register]:
                continue
            if has_enable(register):
                enabled[base_name(register)].append(register)
            else:
                every_cycle.append(register)
        groups[unit] = (enabled, every_cycle)
    return groups


def duties(analysis, ports):
    state = []
    for register in analysis.register("u_solver.state"):
        index = int(re.search(r"\[(\d+)\]", register).group(1))
        state.append((index, *analysis.rate(register, "Q")))
    duty = {"window": analysis.probability("u_capture.running"), "reads": analysis.probability("capture_read"),
            "active": 1 - analysis.probability("pd_bypass"), "phases": None,
            "ports": {(port["instance"], port["port"]): port["duty"] for port in ports}}
    if all(rate == 0 for _, rate, _ in state):
        value = sum(1 << index for index, _, probability in state if probability > 0.5)
        duty["phases"] = {phase: float(any(low <= value <= high for low, high in ranges))
                          for phase, ranges in SOLVER_PHASES.items()}
        duty["solver"] = 1 - duty["phases"]["idle"]
    else:
        # with one probability per bit only a bound is known: the state is out of idle when any bit is 1
        duty["solver"] = min(1.0, sum(probability for _, _, probability in state))
    return duty


def budget(analysis, ports, duty, groups, per_unit):
    design = analysis.design
    lines = collections.OrderedDict()
    after = {}
    units = collections.Counter()
    details = []

    def add(key, label, enable, gates, saving, cost, unit=None, logic=None):
        line = lines.setdefault(key, [label, enable, 0, 0.0, 0.0])
        line[2] += gates
        line[3] += saving
        line[4] += cost
        if unit:
            units[unit] += saving - cost if logic is None else logic

    # sram ports
    members = collections.defaultdict(list)
    for port in ports:
        wrapper = port["instance"].rsplit(".u_macro", 1)[0]
        open_fraction = port["duty"]
        enable = "port selected"
        if wrapper == "u_predistorter.u_table" and port["port"] == "clk1":
            open_fraction = duty["active"]
            enable = "predistorter out of bypass"
        # the macro pin leaves the leaf's net, and the gate and the pin's share of the leaf go with the unit
        pin = 0.5 * port["pin"] * 1e-12 * analysis.voltage ** 2 * 2 * analysis.frequency
        saving = (1 - open_fraction) * port["power"]
        cost = analysis.gate_cost(open_fraction, port["pin"] + PORT_GATE_WIRE_PF)
        after[(port["instance"], port["port"])] = port["power"] - saving
        key = (re.sub(r"\d+$", "", wrapper), enable)
        members[key].append((wrapper, port["port"][-1]))
        add(key, "", enable, 1, saving + (1 - open_fraction) * pin, cost, wrapper.split(".")[0],
            (1 - open_fraction) * pin - cost)
    for key, ported in members.items():
        wrappers = sorted({wrapper for wrapper, _ in ported})
        numbers = sorted({number for _, number in ported})
        names = f"``{wrappers[0]}``" if len(wrappers) == 1 else \
            f"``{wrappers[0]}`` to ``{wrappers[-1].rsplit('.', 1)[1]}``"
        lines[key][0] = f"{names} port{'s' if len(numbers) > 1 else ''} {' and '.join(numbers)}"

    # units idle between their phases
    for unit, busy, enable, keep in (
            ("u_solver", duty["solver"], "lag search, build, factorization or substitution", ("u_solver.state",)),
            ("u_capture", min(1.0, duty["window"] + duty["reads"]), "window open or read",
             ("u_capture.paired", "u_capture.watching", "u_capture.stream_lost"))):
        covered = [register for register in per_unit[unit] if not design.gate_of[register]
                   and register not in analysis.sram_outputs and base_name(register) not in keep]
        parts = [sum(analysis.dynamic(register) for register in covered), *analysis.tree_saving(set(covered)),
                 analysis.logic_saving(covered)]
        parts = [(1 - busy) * part for part in parts]
        gates = analysis.gate_regions(covered)
        add(unit, f"``{unit}``, {len(covered):,} registers", enable, gates, sum(parts),
            gates * analysis.gate_cost(busy, GATE_LOAD_PF), unit)
        details.append([f"``{unit}``", f"{len(covered):,}", *(mw(part) for part in parts), gates])

    # strobe groups, each loaded at least as often as its registers change
    for unit, (enabled, _) in groups.items():
        for registers in enabled.values():
            loads = max(analysis.rate(register, "Q")[0] for register in registers) / 2 / analysis.frequency
            saving = (1 - loads) * sum(design.power[register][1] + analysis.leaf_share(register)
                                       for register in registers)
            cost = analysis.gate_cost(loads, GATE_LOAD_PF)
            if len(registers) >= MINIMUM_GROUP and saving > cost:
                add("strobe", "strobe groups of two or more registers", "group's enable", 1, saving, cost, unit)

    # spare flops hang on free-running leaves and never change, like the idle scan flops of release 1.1
    idle = sorted(analysis.dynamic(register) + analysis.leaf_share(register) for register in analysis.registers
                  if not design.gate_of[register] and analysis.rate(register, "Q")[0] == 0
                  and design.instances[register][0] == SPARE_FLOP_CELL)
    if not idle:
        fail(f"no idle {SPARE_FLOP_CELL} on a free-running leaf to cost the spare flops")
    add("spare", f"{SPARE_FLOPS} spare flops", "no gate", 0, 0.0, SPARE_FLOPS * idle[len(idle) // 2], "spare flops")
    return list(lines.values()), after, units, details


def print_sram_tables(analysis, ports, after):
    design = analysis.design
    macros = sorted(name for name, kind in design.kind.items() if kind == "macro")
    table("SRAM ports on the workload, estimates",
          ["instance", "port", "energy per edge, pJ", "Liberty power, mW", "selected, % of cycles",
           "revision B budget, mW"],
          [[f"``{port['instance'].rsplit('.u_macro', 1)[0]}``", port["port"][-1], f"{port['energy'] * 1e12:.2f}",
            mw(port["power"]), percent(port["duty"]), mw(after[(port["instance"], port["port"])])]
           for port in ports])
    ports_total = sum(port["power"] for port in ports)
    other = sum(design.power[name][2] + design.power[name][3] for name in macros)
    allowance = len(macros) * ALLOWANCE_W
    table("SRAM totals, estimates", ["item", "release, mW", "revision B budget, mW"],
          [["port clocks, Liberty", mw(ports_total), mw(sum(after.values()))],
           ["leakage and output switching", mw(other), mw(other)],
           [f"allowance, {len(macros)} SRAMs at {ALLOWANCE_W * 1e3:g} mW", mw(allowance), mw(allowance)],
           ["total", mw(ports_total + other + allowance), mw(sum(after.values()) + other + allowance)]])
    return ports_total + other + allowance, sum(after.values()) + other + allowance


def print_unit_table(analysis, units):
    design = analysis.design
    per_unit = collections.defaultdict(collections.Counter)
    for instance, distribution in design.unit.items():
        if design.kind[instance] == "macro":
            continue
        _, internal, switching, leakage = design.power[instance]
        kind = {"sequential": "registers", "tree": "tree"}.get(design.kind[instance], "combinational")
        for unit, share in distribution.items():
            per_unit[unit][kind] += (internal + switching) * share
            per_unit[unit]["leakage"] += leakage * share
    rows = []
    total = collections.Counter()
    for unit in sorted(per_unit, key=lambda name: -sum(per_unit[name].values())):
        row = per_unit[unit]
        total.update(row)
        rows.append([f"``{unit}``", mw(row["tree"]), mw(row["registers"]), mw(row["combinational"]),
                     f"{row['leakage'] * 1e6:.3f}", mw(sum(row.values())), mw(sum(row.values()) - units[unit])])
    extra = [unit for unit in units if unit not in per_unit]
    for unit in extra:
        rows.append([unit, "", "", "", "", "", mw(-units[unit])])
    release = sum(total.values())
    rows.append(["total", mw(total["tree"]), mw(total["registers"]), mw(total["combinational"]),
                 f"{total['leakage'] * 1e6:.3f}", mw(release), mw(release - sum(units.values()))])
    logged = sum(sum(values[1:]) for name, values in design.power.items()
                 if name in design.kind and design.kind[name] != "macro")
    if abs(logged - release) > 1e-6 * logged:
        fail("the units do not add up to the power table")
    table("Logic and clock by unit and kind, mW, estimates", ["unit", "tree buffers and gates", "registers",
                                                   "combinational", "leakage, uW", "total",
                                                   "revision B budget"], rows)
    return release, release - sum(units.values())


def print_register_table(analysis, per_unit):
    rows = []
    for unit in sorted(per_unit, key=lambda name: -len(per_unit[name])):
        registers = per_unit[unit]
        free = [register for register in registers if not analysis.design.gate_of[register]]
        idle = [register for register in free if analysis.rate(register, "Q")[0] == 0]
        rows.append([f"``{unit}``", f"{len(registers):,}", f"{len(registers) - len(free):,}", f"{len(free):,}",
                     mw(sum(analysis.dynamic(register) for register in free)),
                     mw(sum(analysis.leaf_share(register) for register in free)), f"{len(idle):,}"])
    table("Registers on free-running leaves", ["unit", "registers", "behind synthesis gates",
                                               "on free-running leaves", "their power, mW", "their leaf share, mW",
                                               "of them never changing in the workload"], rows)


def print_strobe_table(analysis, groups):
    rows = []
    for unit, (enabled, every_cycle) in groups.items():
        registers = [register for group in enabled.values() for register in group]
        changes = sum(analysis.rate(register, "Q")[0] for register in every_cycle) / 2 / analysis.frequency
        rows.append([f"``{unit}``", f"{len(enabled)} / {len(registers)}",
                     mw(sum(analysis.dynamic(register) + analysis.leaf_share(register) for register in registers)),
                     len(every_cycle),
                     mw(sum(analysis.dynamic(register) + analysis.leaf_share(register) for register in every_cycle)),
                     f"{changes / max(len(every_cycle), 1):.2f}"])
    table("Strobe groups left ungated", ["unit", "enable groups / registers", "their power with leaf share, mW",
                                         "registers loaded every cycle", "their power with leaf share, mW",
                                         "data changes per register and cycle"], rows)


def print_duty_table(duty):
    rows = []
    if duty["phases"] is not None:
        for phase, fraction in duty["phases"].items():
            rows.append([f"solver, {phase}", "``u_solver.state`` constant", percent(fraction)])
    else:
        rows.append(["solver, out of idle, at most", "``u_solver.state``", percent(duty["solver"])])
    for (instance, port), fraction in duty["ports"].items():
        if not instance.startswith("u_interleaver"):
            rows.append([f"``{instance.rsplit('.u_macro', 1)[0]}`` port {port[-1]} selected",
                         f"``csb{port[-1]}``", percent(fraction)])
    rows.append(["capture window open", "``u_capture.running``", percent(duty["window"])])
    rows.append(["captures read by the solver", "``capture_read``", percent(duty["reads"])])
    rows.append(["predistorter out of bypass", "``pd_bypass``", percent(duty["active"])])
    table("Duties in the workload", ["item", "taken from", "% of cycles"], rows)
    quiet = [duty["solver"], duty["window"], duty["reads"], duty["active"]] + \
        [fraction for (instance, _), fraction in duty["ports"].items() if not instance.startswith("u_interleaver")]
    if not any(quiet):
        print("The run holds no solve. No bit of ``u_solver.state`` changes and the solver stays in idle in every "
              "cycle, no capture window opens, no port of the captures or the matrix is selected, and the "
              "predistorter stays in bypass.\n")


def print_budget(lines, details, release, predicted):
    rows = [[change, enable, gates, mw(saving, 3), mw(cost, 3), mw(saving - cost, 3)]
            for change, enable, gates, saving, cost in lines]
    net = sum(saving - cost for _, _, _, saving, cost in lines)
    rows.append(["total", "", sum(line[2] for line in lines), mw(sum(line[3] for line in lines), 3),
                 mw(sum(line[4] for line in lines), 3), mw(net, 3)])
    table("Budget on the workload, estimates", ["change", "gate open while", "gates", "saving, mW", "gate cost, mW",
                                     "net, mW"], rows)
    table("Saving of the unit gates by part, mW, estimates",
          ["unit", "registers covered", "registers", "leaves", "pads and regions", "logic", "gates"], details)
    if abs(release - net - predicted) > 1e-9:
        fail("the budget does not add up to the tables")
    table("Prediction, estimates", ["item", "mW"], [["this run, with the allowance", mw(release, 3)],
                                         ["net saving of the budget", mw(net, 3)],
                                         ["predicted total", mw(predicted, 3)]])


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    parser = argparse.ArgumentParser(description="power of a sign-off run by SRAM port, unit and kind, as "
                                                 "reStructuredText tables, and the budget of revision B")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same database")
    parser.add_argument("--liberty", default=os.path.join(kit, "sky130_fd_sc_hd", "lib",
                                                          "sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--sram-liberty", default=os.path.join(kit, "sky130_sram_macros", "lib"))
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    arguments = parser.parse_args()

    design = Design(arguments)
    analysis = Analysis(design)
    ports = sram_ports(analysis)
    per_unit = registers_by_unit(analysis)
    groups = strobe_groups(analysis, per_unit)
    duty = duties(analysis, ports)
    lines, after, units, details = budget(analysis, ports, duty, groups, per_unit)

    sram_release, sram_budget = print_sram_tables(analysis, ports, after)
    logic_release, logic_budget = print_unit_table(analysis, units)
    print_register_table(analysis, per_unit)
    print_strobe_table(analysis, groups)
    print_duty_table(duty)
    print_budget(lines, details, sram_release + logic_release, sram_budget + logic_budget)


if __name__ == "__main__":
    main()
