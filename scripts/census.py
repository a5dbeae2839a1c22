#!/usr/bin/env python3
import argparse
import collections
import json
import os
import random
import re
import sys


class CensusError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise CensusError(f"no {what}: {path}")
    with open(path, errors="replace") as file:
        return file.read()


# liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_][\w.]*\s*\(([^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>[A-Za-z_][\w.]*\s*:\s*("[^"]*"|[^;{}]*?)\s*;)
  | (?P<complex>[A-Za-z_][\w.]*\s*\(("[^"]*"|[^;{}])*\)\s*;?)
  | (?P<other>\S)
""", re.VERBOSE)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.sequential = False
        self.latch = False
        self.clock_gate = False
        self.macro = False
        self.pad = False


def read_liberty(path, cells):
    text = read_text(path, "Liberty file")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        token = match.group(0)
        if kind == "open":
            group = token.split("(", 1)[0].strip()
            argument = token.split("(", 1)[1].rsplit(")", 1)[0].strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = LibertyCell(argument)
            elif cell and group == "pin" and len(stack) == 3:
                pin = {"direction": None, "function": None, "clock": False}
                for name in argument.split(","):
                    cell.pins[name.strip().strip('"')] = pin
            elif cell and group == "bus" and len(stack) == 3:
                pin = {"direction": None, "function": None, "clock": False}
                cell.pins[argument] = pin
            elif cell and group in ("ff", "ff_bank") and len(stack) == 3:
                cell.sequential = True
            elif cell and group in ("latch", "latch_bank", "statetable") and len(stack) == 3:
                cell.latch = True
            elif cell and group in ("memory",) and len(stack) == 3:
                cell.macro = True
        elif kind == "close":
            if not stack:
                raise CensusError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1 and cell:
                cells[cell.name] = cell
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif kind == "simple" and cell:
            name, value = token.split(":", 1)
            name = name.strip()
            value = value.rsplit(";", 1)[0].strip().strip('"')
            depth = len(stack)
            if depth == 2 and name == "area":
                cell.area = float(value)
            elif depth == 2 and name == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif depth == 2 and name == "is_macro_cell" and value == "true":
                cell.macro = True
            elif depth == 2 and name == "pad_cell" and value == "true":
                cell.pad = True
            elif depth == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                if name == "direction":
                    pin["direction"] = value
                elif name == "function":
                    pin["function"] = value
                elif name == "clock" and value == "true":
                    pin["clock"] = True
    if stack:
        raise CensusError(f"{path}: unbalanced braces")


# liberty functions as python on packed bits

def compile_function(text, inputs):
    expression = text.replace("'", "")
    tokens = re.findall(r"[A-Za-z_]\w*|[!()&*|+^]|\S", expression)
    out = []
    previous = None
    for token in tokens:
        if token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            if previous and (previous == ")" or re.match(r"\w", previous)):
                out.append("&")
            out.append("~")
        elif token == "(":
            if previous and (previous == ")" or re.match(r"\w", previous)):
                out.append("&")
            out.append("(")
        elif token == ")":
            out.append(")")
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "ALL")
        elif re.match(r"[A-Za-z_]\w*$", token):
            if previous and (previous == ")" or re.match(r"\w", previous)):
                out.append("&")
            if token not in inputs:
                raise CensusError(f"function {text} names {token}")
            out.append(f"v[{inputs.index(token)}]")
        else:
            raise CensusError(f"cannot read function {text}")
        previous = token
    return eval("lambda v, ALL: (" + " ".join(out) + ") & ALL")


# netlist

class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins
        self.kind = None
        self.unit = None


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_verilog(path):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    assigns = []
    modules = 0
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            modules += 1
            if modules > 1:
                raise CensusError(f"{path}: more than one module, the census reads a flat netlist")
            continue
        if word == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                raise CensusError(f"{path}: cannot read '{statement[:80]}'")
            names = [verilog_name(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if word == "wire":
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                raise CensusError(f"{path}: cannot read '{statement[:80]}'")
            assigns.append((verilog_name(match.group(1)), verilog_name(match.group(2))))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise CensusError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.group(1), verilog_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in pin_pattern.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [verilog_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif verilog_name(net):
                pins[pin] = verilog_name(net)
        if name in instances:
            raise CensusError(f"{path}: instance {name} twice")
        instances[name] = Instance(name, master, pins)
    if not instances:
        raise CensusError(f"{path}: no instance")
    return ports, instances, assigns


def read_def_components(path):
    text = read_text(path, "DEF")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise CensusError(f"{path}: no COMPONENTS section")
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        components[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    declared = re.search(r"COMPONENTS\s+(\d+)", text[start:end])
    if not declared or int(declared.group(1)) != len(components):
        raise CensusError(f"{path}: COMPONENTS declares {declared and declared.group(1)}, {len(components)} read")
    return components


# sign-off reports

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise CensusError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise CensusError(f"{path}: no figures")
    needed = ["power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CensusError(f"{path}: no power figures ({', '.join(missing)})")
    return report


def read_instance_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path, "instance power report").splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        raise CensusError(f"{path}: no instance power header")
    column = header.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CensusError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        try:
            power[fields[0]] = float(fields[column])
        except ValueError:
            raise CensusError(f"{path}:{number}: power '{fields[column]}' is no number")
    if not power:
        raise CensusError(f"{path}: no instance")
    return power


def read_activity(path):
    text = read_text(path, "activity file")
    activity = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise CensusError(f"{path}:{number}: cannot read '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = float(match.group(3))
    if not activity:
        raise CensusError(f"{path}: no activity")
    return activity


# design graph

class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        unknown = sorted({inst.master for inst in instances.values() if inst.master not in cells})
        if unknown:
            raise CensusError(f"no Liberty cell for {', '.join(unknown[:10])}")
        for inst in instances.values():
            cell = cells[inst.master]
            for pin in list(inst.pins):
                bus = re.sub(r"\[\d+\]$", "", pin)
                if pin not in cell.pins and bus in cell.pins:
                    cell.pins[pin] = cell.pins[bus]
            for pin, net in inst.pins.items():
                if pin not in cell.pins:
                    raise CensusError(f"{inst.name}: {inst.master} has no pin {pin}")
                if cell.pins[pin]["direction"] == "output":
                    if net in self.driver:
                        raise CensusError(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.functions = {}

    def cell(self, inst):
        return self.cells[inst.master]

    def outputs(self, inst):
        cell = self.cell(inst)
        return [(pin, net) for pin, net in inst.pins.items() if cell.pins[pin]["direction"] == "output"]

    def inputs(self, inst):
        cell = self.cell(inst)
        return [(pin, net) for pin, net in inst.pins.items() if cell.pins[pin]["direction"] == "input"]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            text = cell.pins[pin]["function"]
            inputs = sorted(name for name, data in cell.pins.items() if data["direction"] == "input")
            self.functions[key] = (inputs, compile_function(text, inputs)) if text else None
        return self.functions[key]

    def repeater(self, inst):
        # buffer or inverter: one input, one output, function A or !A
        cell = self.cell(inst)
        if cell.sequential or cell.latch or cell.macro:
            return None
        inputs = [name for name, data in cell.pins.items() if data["direction"] == "input"]
        outputs = [name for name, data in cell.pins.items() if data["direction"] == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (cell.pins[outputs[0]]["function"] or "").replace(" ", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
        return None

    def tie(self, inst):
        cell = self.cell(inst)
        if any(data["direction"] == "input" for data in cell.pins.values()):
            return None
        values = [data["function"] for data in cell.pins.values() if data["direction"] == "output"]
        return values[0] if len(values) == 1 and values[0] in ("0", "1") else None

    def combinational(self, inst):
        cell = self.cell(inst)
        if cell.sequential or cell.latch or cell.macro or cell.clock_gate:
            return False
        outputs = self.outputs(inst)
        return bool(outputs) and all(cell.pins[pin]["function"] for pin, net in outputs)

    def repeater_input(self, inst):
        return self.inputs(inst)[0][1] if self.inputs(inst) else None


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


# classes

CLASSES = [
    "flip-flops",
    "logic",
    "clock buffers and gates",
    "reset trees",
    "tie cells",
    "constant-net buffers",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "scan enable tree",
    "antenna diodes",
    "SRAM macros",
]
APART = ["fill and tap", "spare cells"]

CLOCK_NAMES = re.compile(r"^(clkbuf_|sched\d+_|tree_delay\d|eco\d+_clkbuf_)")
RESET_NAMES = re.compile(r"^reset_tree\d+_")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|fanout|max_cap|load_slew|split|wire|gain|clone|buffer)\d+(_\d+)?$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
SYNTHESIS_NAMES = re.compile(r"^(_\d+_|remap\d+)$|\.")
FILL_MASTERS = re.compile(r"(fill|decap|tap)", re.I)


def clock_nets(design):
    nets = set()
    for inst in design.instances.values():
        cell = design.cell(inst)
        for pin, net in inst.pins.items():
            if not cell.pins[pin]["clock"] or cell.pins[pin]["direction"] != "input":
                continue
            while net not in nets:
                nets.add(net)
                driver = design.driver.get(net)
                if not driver:
                    break
                source = driver[0]
                if design.repeater(source):
                    net = design.repeater_input(source)
                elif design.cell(source).clock_gate:
                    net = next(n for p, n in design.inputs(source) if design.cell(source).pins[p]["clock"])
                else:
                    break
    return nets


def constant_nets(design):
    nets = set()
    queue = [net for net, (inst, pin) in design.driver.items() if design.tie(inst)]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in design.loads.get(net, []):
            if design.repeater(inst):
                queue.extend(net for pin, net in design.outputs(inst))
    return nets


def port_fanout(design, port):
    nets = set()
    queue = [port]
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for inst, pin in design.loads.get(net, []):
            if design.repeater(inst):
                queue.extend(net for pin, net in design.outputs(inst))
    return nets


ASYNC_PINS = re.compile(r"^(RESET_B|SET_B|RESET|SET|RN|SN)$")


def reset_only_nets(design):
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        loads = design.loads.get(net, [])
        result = bool(loads)
        for inst, pin in loads:
            if design.repeater(inst):
                result = result and all(visit(output) for _, output in design.outputs(inst))
            else:
                result = result and design.cell(inst).sequential and bool(ASYNC_PINS.match(pin))
        memo[net] = result
        return result

    return {net for net in design.driver if visit(net)}


def classify(design, components):
    clocks = clock_nets(design)
    resets = reset_only_nets(design)
    constants = constant_nets(design)
    scan_enable = port_fanout(design, "scan_en") if "scan_en" in design.ports else set()
    for inst in design.instances.values():
        cell = design.cell(inst)
        name = inst.name
        kind = design.repeater(inst)
        output_nets = [net for pin, net in design.outputs(inst)]
        input_net = design.repeater_input(inst) if kind else None
        if name.startswith("spare"):
            inst.kind = "spare cells"
        elif FILL_MASTERS.search(inst.master) and not output_nets:
            inst.kind = "fill and tap"
        elif cell.macro or inst.master.startswith("RM_"):
            inst.kind = "SRAM macros"
        elif "antenna" in inst.master:
            inst.kind = "antenna diodes"
        elif cell.sequential:
            inst.kind = "flip-flops"
        elif cell.clock_gate:
            inst.kind = "clock buffers and gates"
        elif design.tie(inst):
            inst.kind = "tie cells"
        elif kind and (CLOCK_NAMES.match(name) or (output_nets and all(net in clocks for net in output_nets))):
            inst.kind = "clock buffers and gates"
        elif kind and RESET_NAMES.match(name):
            inst.kind = "reset trees"
        elif kind and input_net in constants:
            inst.kind = "constant-net buffers"
        elif kind and PORT_NAMES.match(name):
            inst.kind = "port buffers"
        elif kind and HOLD_NAMES.match(name):
            inst.kind = "hold buffers"
        elif kind and output_nets and all(net in resets for net in output_nets):
            inst.kind = "reset trees"
        elif kind and input_net in scan_enable and input_net != "scan_en":
            inst.kind = "scan enable tree"
        elif kind and REPAIR_NAMES.match(name):
            inst.kind = "repair buffers"
        elif SYNTHESIS_NAMES.search(name) and design.combinational(inst):
            inst.kind = "logic"
        elif re.match(r"^eco\d+_", name) and design.combinational(inst):
            inst.kind = "logic"
        else:
            raise CensusError(f"no class for {name} ({inst.master})")
    placed = collections.Counter()
    for name, master in components.items():
        if name in design.instances:
            continue
        if name.startswith("spare"):
            placed["spare cells"] += 1
        elif FILL_MASTERS.search(master):
            placed["fill and tap"] += 1
        else:
            raise CensusError(f"DEF component {name} ({master}) is not in the netlist")
    missing = [name for name in design.instances if name not in components]
    if components and missing:
        raise CensusError(f"{len(missing)} netlist cells are not in the DEF, {missing[0]} first")
    return clocks, placed


# register groups

WIDTH = 256


# synthesis names a register with a load enable after its enable flop
ENABLE_FLOP = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")


def register_name(flop):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", flop)
    return re.sub(r"\[\d+\]$", "", name)


def root_net(design, net):
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if not driver or not design.repeater(driver[0]) or design.cell(driver[0]).clock_gate:
            break
        if design.repeater(driver[0]) == "inverter":
            inverted = not inverted
        net = design.repeater_input(driver[0])
    return net, inverted


def clock_source(design, net):
    # walk up the clock tree to a gate or a port
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver.get(net)
        if not driver:
            return None, net
        inst = driver[0]
        if design.cell(inst).clock_gate:
            gate = next(n for p, n in design.inputs(inst) if p == "GATE")
            clock = next(n for p, n in design.inputs(inst) if design.cell(inst).pins[p]["clock"])
            return (inst, gate), clock_source(design, clock)[1]
        if not design.repeater(inst):
            return None, net
        net = design.repeater_input(inst)
    return None, net


def data_cone(design, net, leaf_limit=40, cell_limit=160):
    cells = []
    leaves = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop(0)
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if not driver or not design.combinational(driver[0]) or len(cells) >= cell_limit \
                or len(leaves) + len(queue) >= leaf_limit:
            leaves.append(current)
            continue
        cells.append(driver)
        queue.extend(input_net for _, input_net in design.inputs(driver[0]))
    return cells, leaves


def evaluate(design, cells, values, forced, all_bits):
    pending = list(reversed(cells))
    done = True
    while pending and done:
        done = False
        rest = []
        for inst, pin in pending:
            net = inst.pins[pin]
            inputs, function = design.function(inst.master, pin)
            arguments = [values.get(inst.pins.get(name)) for name in inputs]
            if any(value is None for value in arguments):
                rest.append((inst, pin))
                continue
            values[net] = forced[net] if net in forced else function(arguments, all_bits)
            done = True
        pending = rest
    if pending:
        raise CensusError(f"combinational loop at {pending[0][0].name}")


def load_enable(design, flop, random_bits):
    data = flop.pins.get("D")
    state = flop.pins.get("Q")
    if not data or not state:
        return []
    cells, leaves = data_cone(design, data)
    if state not in leaves:
        return []
    all_bits = (1 << WIDTH) - 1
    base = {}
    for leaf in leaves:
        driver = design.driver.get(leaf)
        constant = design.tie(driver[0]) if driver else None
        base[leaf] = all_bits if constant == "1" else 0 if constant == "0" else random_bits(leaf)
    depth = {data: 0}
    for inst, pin in cells:
        for _, input_net in design.inputs(inst):
            depth.setdefault(input_net, depth[inst.pins[pin]] + 1)
    candidates = sorted((net for net in depth if net != state), key=lambda net: depth[net])
    found = []
    for net in candidates:
        for held in (0, all_bits):
            values = dict(base)
            if net in values:
                values[net] = held
            evaluate(design, cells, values, {net: held}, all_bits)
            if values.get(data) == values[state]:
                found.append((net, held == all_bits, depth[net]))
    return found


def register_groups(design, seed=1):
    generator = random.Random(seed)
    patterns = {}

    def random_bits(net):
        if net not in patterns:
            patterns[net] = generator.getrandbits(WIDTH)
        return patterns[net]

    # Every net that holds the register when forced is a candidate. The select shared by most bits of the
    # register wins, so that a data bit that happens to hold one bit (a write-one-to-set field) is not taken.
    choices = {}
    for inst in sorted(design.instances.values(), key=lambda inst: inst.name):
        if inst.kind != "flip-flops":
            continue
        gate, clock = clock_source(design, inst.pins.get("CLK"))
        if gate:
            enable, inverted = root_net(design, gate[1])
            choices[inst.name] = (clock, [("clock gate", enable, inverted, 0)])
            continue
        found = []
        for net, held_high, depth in load_enable(design, inst, random_bits):
            enable, inverted = root_net(design, net)
            # the register holds while the select sits at the found level, so it loads at the other one
            found.append(("multiplexer", enable, inverted ^ held_high, depth))
        choices[inst.name] = (clock, found)

    shared = collections.defaultdict(collections.Counter)
    for name, (clock, found) in choices.items():
        for kind, enable, inverted, depth in {entry[:3] + (0,) for entry in found}:
            shared[register_name(name)][(kind, enable, inverted)] += 1

    groups = collections.OrderedDict()
    for name, (clock, found) in choices.items():
        register = register_name(name)
        if found:
            best = min(found, key=lambda entry: (-shared[register][entry[:3]], entry[3], entry[1]))
            key = (register,) + best[:3]
        elif ENABLE_FLOP.search(name):
            key = (register, "not found", None, False)
        else:
            key = (register, "none", None, False)
        group = groups.setdefault(key, {"flops": 0, "clock": clock, "names": []})
        group["flops"] += 1
        group["names"].append(name)
    return groups


def net_duty(design, activity, net, inverted):
    keys = []
    driver = design.driver.get(net)
    if driver:
        keys.append(f"{driver[0].name}.{driver[1]}")
    if net in design.ports:
        keys.append(net)
    keys.extend(f"{inst.name}.{pin}" for inst, pin in design.loads.get(net, []))
    for key in keys:
        if key in activity:
            return 1.0 - activity[key] if inverted else activity[key]
    raise CensusError(f"no activity for net {net}")


# units and power

def unit_of_name(name):
    match = re.match(r"^(u_\w+?)(\.|$)", name)
    return match.group(1) if match and "." in name else None


def assign_units(design):
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 200000))
    memo = {}

    def reached(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        units = set()
        if net in design.ports and design.ports[net] == "output":
            units.add("top")
        for inst, pin in design.loads.get(net, []):
            own = unit_of_name(inst.name)
            if own:
                units.add(own)
            else:
                for _, output in design.outputs(inst):
                    units |= reached(output)
        memo[net] = frozenset(units)
        return memo[net]

    for inst in design.instances.values():
        own = unit_of_name(inst.name)
        if own:
            inst.unit = own
            continue
        units = set()
        for _, output in design.outputs(inst):
            units |= reached(output)
        inst.unit = next(iter(units)) if len(units) == 1 else "shared" if units else "none"


def power_group(design, inst, clocks):
    if inst.kind == "SRAM macros":
        return "macro"
    outputs = [net for _, net in design.outputs(inst)]
    if outputs and all(net in clocks for net in outputs):
        return "clock"
    if design.cell(inst).sequential or design.cell(inst).latch:
        return "sequential"
    return "combinational"


# tables

def write_table(path, source, header, rows):
    with open(path, "w") as file:
        file.write(f"# {source}\n")
        file.write("\t".join(header) + "\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Cell, area, power and load-enable census of a routed block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off out folder of the level")
    parser.add_argument("--activity", help="workload activity (default: the sign-off folder's activity/activity.tcl)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="", help="line naming the build, written atop every table")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--max-cells", type=int, help="at most this many standard cells, spares, fill and taps apart")
    args = parser.parse_args()
    try:
        census(args)
    except CensusError as error:
        print(f"census: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


def census(args):
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    ports, instances, assigns = read_verilog(args.netlist)
    if assigns:
        raise CensusError(f"{args.netlist}: {len(assigns)} assign statements, which the census does not follow")
    components = read_def_components(args.def_file)
    report = read_report(args.signoff)
    instance_power = read_instance_power(args.signoff)
    activity = read_activity(args.activity or os.path.join(args.signoff, "activity", "activity.tcl"))
    design = Design(ports, instances, cells)
    clocks, placed = classify(design, components)
    assign_units(design)
    os.makedirs(args.out, exist_ok=True)
    source = args.source or f"census.py on {args.netlist}"

    # classes
    count = collections.Counter()
    area = collections.Counter()
    flop_units = collections.Counter()
    flop_area = collections.Counter()
    for inst in instances.values():
        cell_area = design.cell(inst).area
        if cell_area is None:
            raise CensusError(f"no Liberty area for {inst.master}")
        count[inst.kind] += 1
        area[inst.kind] += cell_area
        if inst.kind == "flip-flops":
            flop_units[inst.unit] += 1
            flop_area[inst.unit] += cell_area
    for name, master in components.items():
        if name in instances:
            continue
        if master not in cells or cells[master].area is None:
            raise CensusError(f"no Liberty area for {master}")
        kind = "spare cells" if name.startswith("spare") else "fill and tap"
        area[kind] += cells[master].area
    count.update(placed)
    unplaced = [kind for kind in count if kind not in CLASSES + APART]
    if unplaced:
        raise CensusError(f"cells outside every class: {unplaced}")
    total = sum(count[kind] for kind in CLASSES)
    if total != len(instances) - count["spare cells"] - count["fill and tap"] + placed["fill and tap"] \
            + placed["spare cells"]:
        raise CensusError("the classes do not add up to the netlist")
    rows = [(kind, count[kind], f"{area[kind]:.1f}") for kind in CLASSES]
    rows.append(("total", total, f"{sum(area[kind] for kind in CLASSES):.1f}"))
    rows += [(kind, count[kind], f"{area[kind]:.1f}") for kind in APART]
    write_table(os.path.join(args.out, "classes.tsv"), source, ["class", "cells", "area_um2"], rows)
    rows = [(unit, flop_units[unit], f"{flop_area[unit]:.1f}") for unit in sorted(flop_units)]
    write_table(os.path.join(args.out, "flops_by_unit.tsv"), source, ["unit", "flip-flops", "area_um2"], rows)

    # power
    figures = report["figures"]
    missing = [inst.name for inst in instances.values() if inst.name not in instance_power]
    if missing:
        raise CensusError(f"{len(missing)} cells have no power in the instance report, {missing[0]} first")
    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_class = collections.Counter()
    for inst in instances.values():
        watts = instance_power[inst.name]
        group = power_group(design, inst, clocks)
        by_group[group] += watts
        by_unit[inst.unit][group] += watts
        by_class[inst.kind] += watts
    left = sum(watts for name, watts in instance_power.items() if name not in instances)
    total_mw = (sum(by_group.values()) + left) * 1e3
    groups = ["sequential", "combinational", "clock", "macro"]
    rows = [(group, f"{by_group[group] * 1e3:.4f}", f"{figures[group + '_power_mw']:.4f}") for group in groups]
    rows.append(("fill, tap and spare", f"{left * 1e3:.4f}", ""))
    rows.append(("total", f"{total_mw:.4f}", f"{figures['power_mw']:.4f}"))
    write_table(os.path.join(args.out, "power_by_group.tsv"), source, ["group", "census_mw", "signoff_mw"], rows)
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        values = [by_unit[unit][group] * 1e3 for group in groups]
        rows.append((unit, *(f"{value:.4f}" for value in values), f"{sum(values):.4f}"))
    write_table(os.path.join(args.out, "power_by_unit.tsv"), source,
                ["unit"] + [f"{group}_mw" for group in groups] + ["total_mw"], rows)
    rows = [(kind, f"{by_class[kind] * 1e3:.4f}") for kind in CLASSES]
    write_table(os.path.join(args.out, "power_by_class.tsv"), source, ["class", "power_mw"], rows)
    deviation = abs(total_mw - figures["power_mw"]) / figures["power_mw"]

    # register groups
    registers = register_groups(design)
    rows = []
    for (register, kind, enable, inverted), group in registers.items():
        duty = net_duty(design, activity, enable, inverted) if enable else None if kind == "not found" else 1.0
        rows.append((duty, register, group["flops"], kind, (("!" if inverted else "") + enable) if enable else "",
                     group["clock"]))
    rows.sort(key=lambda row: (row[0] is None, row[0] or 0, row[1]))
    write_table(os.path.join(args.out, "register_groups.tsv"), source,
                ["register", "flip-flops", "load_enable", "enable_net", "clock", "duty", "under_10pct"],
                [(register, flops, kind, enable, clock, "" if duty is None else f"{duty:.4f}",
                  "unknown" if duty is None else "yes" if duty < 0.1 else "")
                 for duty, register, flops, kind, enable, clock in rows])

    # summary
    lines = [source, ""]
    lines.append(f"cells {total} in {len(CLASSES)} classes, netlist {len(instances) - count['spare cells']}"
                 f" without spare cells; fill and tap {count['fill and tap']}, spare {count['spare cells']} apart")
    standard_cells = total - count["SRAM macros"]
    lines.append(f"standard cells {standard_cells}, SRAM macros, spare cells, fill and tap apart"
                 + (f" (at most {args.max_cells})" if args.max_cells is not None else ""))
    lines.append(f"standard-cell area {sum(area[kind] for kind in CLASSES if kind != 'SRAM macros'):.1f} um2,"
                 f" SRAM macros {area['SRAM macros']:.1f} um2")
    lines.append(f"power {total_mw:.3f} mW from the instance report, sign-off {figures['power_mw']:.3f} mW,"
                 f" {deviation * 100:.2f}% apart")
    under = [row for row in rows if row[0] is not None and row[0] < 0.1]
    unknown = [row for row in rows if row[0] is None]
    lines.append(f"register groups {len(rows)}, {sum(row[2] for row in rows)} flip-flops;"
                 f" under 10% duty: {len(under)} groups, {sum(row[2] for row in under)} flip-flops;"
                 f" enable not found: {len(unknown)} groups, {sum(row[2] for row in unknown)} flip-flops")
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.max_cells is not None and standard_cells > args.max_cells:
        raise CensusError(f"{standard_cells} standard cells, over the goal of {args.max_cells}")
    if deviation > args.tolerance:
        raise CensusError(f"power {total_mw:.3f} mW is {deviation * 100:.2f}% from sign-off's {figures['power_mw']:.3f}")


if __name__ == "__main__":
    sys.exit(main())
