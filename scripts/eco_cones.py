#!/usr/bin/env python3
"""Find the registers whose input cones differ between two gate-level netlists, and list the edits of an ECO.

Cones are compared at every input pin of a register, clock gate or macro, and at every output port, down to
register and macro outputs, ports and constants, which pair by name. A cone of the same structure (gates by
function and pin, buffers left out) is unchanged. A cone of another structure is simulated in both netlists on
the same random words and, where it reads few enough leaves, on all their values. The edit list copies the cones
of the new netlist for every pin whose function changed, and for every new register.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

ASYNC_PINS = {"RESET_B", "SET_B"}
CLOCK_PINS = {"CLK", "GATE_N"}


# liberty: pin directions and functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    token = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*?)"?\s*;', re.DOTALL)
    for path in paths:
        with open(path) as file:
            text = file.read()
        stack = []
        for match in token.finditer(text):
            if match.group(0).startswith("/*"):
                continue
            if match.group(1):
                stack.append((match.group(1), match.group(2).replace('"', "").strip()))
                kind = stack[-1][0]
                if kind == "cell":
                    cells[stack[-1][1]] = {"pins": {}, "state": False}
                elif kind in ("ff", "latch", "statetable", "memory") and len(stack) >= 3:
                    cells[stack[1][1]]["state"] = True
            elif match.group(0) == "}":
                if stack:
                    stack.pop()
            elif len(stack) >= 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                attribute, value = match.group(3), match.group(4).strip()
                if attribute == "clock_gating_integrated_cell":
                    cell["state"] = True
                if len(stack) >= 3 and stack[2][0] in ("pin", "bus"):
                    pin = re.sub(r"\[.*", "", stack[2][1])
                    if attribute in ("direction", "function"):
                        cell["pins"].setdefault(pin, {})[attribute] = value
    for cell in cells.values():
        inputs = sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input")
        outputs = {pin: data.get("function") for pin, data in cell["pins"].items() if data.get("direction") == "output"}
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        cell["kind"] = tuple(sorted((pin, data.get("direction"), data.get("function"))
                                    for pin, data in cell["pins"].items()))
        cell["constant"] = None
        if not inputs and len(outputs) == 1 and list(outputs.values())[0] in ("0", "1"):
            cell["constant"] = list(outputs.values())[0]
        cell["buffer"] = not cell["state"] and len(inputs) == 1 and list(outputs.values()) == inputs
        cell["logic"] = {}
        if not cell["state"]:
            for pin, function in outputs.items():
                if function is None:
                    cell["state"] = True
                    continue
                expression = re.sub(r"[A-Za-z_]\w*", lambda name: f"p[{name.group(0)!r}]", function)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                cell["logic"][pin] = eval(f"lambda p, mask: ({expression}) & mask")
    return cells


def pin_direction(cells, master, pin):
    info = cells.get(master)
    if info is None:
        sys.exit(f"no liberty cell {master}")
    base = re.sub(r"\[.*", "", pin)
    if base not in info["pins"]:
        sys.exit(f"no pin {pin} on liberty cell {master}")
    return info["pins"][base].get("direction", "input")


# gate-level netlist: ports by bit, instances with their pins by bit
IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
NET = re.compile(rf"({IDENTIFIER})(\s*\[\s*\d+\s*\])?")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_nets(text):
    nets = []
    for match in NET.finditer(text):
        name = plain(match.group(1))
        if match.group(2):
            name += "[" + match.group(2).strip(" []") + "]"
        nets.append(name)
    return nets


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule\b", text, re.DOTALL)
    if not body:
        sys.exit(f"{path}: no module")
    ports = {}
    instances = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.DOTALL)
        if declaration:
            direction = declaration.group(1)
            if direction == "wire":
                continue
            for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                name = plain(name.strip())
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if statement.startswith("assign"):
            sys.exit(f"{path}: assign statements are not read: {statement[:80]}")
        instance = re.match(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not instance:
            sys.exit(f"{path}: cannot read '{statement[:80]}'")
        master, name = instance.group(1), plain(instance.group(2))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", instance.group(3)):
            if not expression:
                continue
            if expression.startswith("{"):
                bits = read_nets(expression[1:-1])
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = read_nets(expression)[0]
        instances[name] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells, table, through_buffers):
        self.path = path
        self.cells = cells
        self.table = table
        self.ports, self.instances = read_netlist(path)
        self.through_buffers = through_buffers
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)
        self.signatures = {}

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def is_holder(self, name):
        return self.cell(name)["state"]

    def leaf(self, net):
        """A net's leaf key, or None where a gate drives it."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        _, name, pin = source
        if self.is_holder(name):
            return ("output", name, pin)
        if self.cell(name)["constant"] is not None:
            return ("const", self.cell(name)["constant"])
        return None

    def gate_inputs(self, net):
        _, name, pin = self.driver[net]
        pins = self.instances[name][1]
        inputs = [(p, pins.get(p)) for p in self.cell(name)["inputs"]]
        missing = [p for p, n in inputs if n is None]
        if missing:
            sys.exit(f"{self.path}: {name} has no net on {' '.join(missing)}")
        return name, pin, inputs

    def walk(self, net, done, visit_leaf, visit_gate):
        """Visits a cone from its leaves up, each net once, and returns the root's result."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in done:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                done[top] = visit_leaf(leaf)
                stack.pop()
                continue
            name, pin, inputs = self.gate_inputs(top)
            pending = [n for _, n in inputs if n not in done]
            if pending:
                if len(stack) > 2 * len(self.instances) + 10:
                    sys.exit(f"{self.path}: combinational loop through {name}")
                stack.extend(pending)
                continue
            done[top] = visit_gate(name, pin, inputs, done)
            stack.pop()
        return done[net]

    def signature(self, net):
        """Structural key of a net's cone, shared with the other design through the table."""
        def visit_gate(name, pin, inputs, done):
            cell = self.cell(name)
            if self.through_buffers and cell["buffer"]:
                return done[inputs[0][1]]
            key = (cell["kind"], pin, tuple((p, done[n]) for p, n in inputs))
            return self.table.setdefault(key, len(self.table))
        return self.walk(net, self.signatures, lambda leaf: self.table.setdefault(leaf, len(self.table)), visit_gate)

    def evaluate(self, net, values, leaf_value, mask):
        def visit_gate(name, pin, inputs, done):
            return self.cell(name)["logic"][pin]({p: done[n] for p, n in inputs}, mask)
        return self.walk(net, values, leaf_value, visit_gate)

    def cone(self, net):
        """Gates of a net's cone, and its leaf keys by net."""
        gates = set()
        leaves = {}
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                leaves[top] = leaf
                continue
            name, _, inputs = self.gate_inputs(top)
            gates.add(name)
            stack.extend(n for _, n in inputs)
        return gates, leaves

    def support(self, net, limit):
        """Leaf keys of a net's cone, or None past the limit."""
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                leaves.add(leaf)
                if len(leaves) > limit:
                    return None
                continue
            stack.extend(n for _, n in self.gate_inputs(top)[2])
        return leaves

    def endpoints(self):
        """Compare points: input pins of registers, clock gates and macros, and output ports."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.is_holder(name):
                for pin, net in pins.items():
                    if pin_direction(self.cells, master, pin) != "output":
                        points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


class Judge:
    """Values of cones on random words shared by leaf name, and on every value of a few leaves."""

    def __init__(self, width, exhaustive_limit, seed, constants):
        self.width = width
        self.mask = (1 << width) - 1
        self.limit = exhaustive_limit
        self.seed = seed
        self.constants = constants
        self.words = {}
        self.values = {}

    def random_word(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf[0] == "port" and leaf[1] in self.constants:
            return self.mask if self.constants[leaf[1]] else 0
        if leaf not in self.words:
            self.words[leaf] = random.Random(f"{self.seed}:{leaf}").getrandbits(self.width)
        return self.words[leaf]

    def value(self, design, net):
        return design.evaluate(net, self.values.setdefault(design.path, {}), self.random_word, self.mask)

    def same_everywhere(self, first, first_net, second, second_net):
        """True or False where the two cones read few enough leaves, None otherwise."""
        leaves = set()
        for design, net in ((first, first_net), (second, second_net)):
            support = design.support(net, self.limit)
            if support is None:
                return None
            leaves |= support
        leaves = sorted(leaf for leaf in leaves if leaf[0] != "const"
                        and not (leaf[0] == "port" and leaf[1] in self.constants))
        if len(leaves) > self.limit:
            return None

        # leaf i is 1 in the values whose bit i is set
        size = 1 << len(leaves)
        full = (1 << size) - 1
        patterns = {}
        for index, leaf in enumerate(leaves):
            period = 1 << index
            word = ((1 << period) - 1) << period
            span = 2 * period
            while span < size:
                word |= word << span
                span *= 2
            patterns[leaf] = word

        def pattern(leaf):
            if leaf in patterns:
                return patterns[leaf]
            if leaf[0] == "const":
                return full if leaf[1] == "1" else 0
            return full if self.constants[leaf[1]] else 0
        return first.evaluate(first_net, {}, pattern, full) == second.evaluate(second_net, {}, pattern, full)


def compare(old, new, points, judge):
    """Pins whose function changed, and how each pin of another structure was judged."""
    changed = []
    judged = defaultdict(int)
    for point, (old_net, new_net) in sorted(points.items()):
        if old.signature(old_net) == new.signature(new_net):
            continue
        if judge.value(old, old_net) != judge.value(new, new_net):
            changed.append(point)
            judged["simulation differs"] += 1
            continue
        same = judge.same_everywhere(old, old_net, new, new_net)
        if same is None:
            judged["same on random words"] += 1
        elif same:
            judged["all leaf values, same"] += 1
        else:
            changed.append(point)
            judged["all leaf values, differs"] += 1
    return changed, judged


def tcl_word(text):
    if text and re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{" + text + "}"


def line(*words):
    return " ".join(tcl_word(str(word)) for word in words)


def eco_name(prefix, name):
    return prefix + ("" if name.startswith("_") else "_") + re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the released design")
    parser.add_argument("--new", required=True, help="netlist of the changed design")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--width", type=int, default=1 << 16, help="random values simulated at once")
    parser.add_argument("--exhaustive", type=int, default=20, help="most leaves of a cone simulated on all values")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--layout", help="netlist of the routed design, whose nets the copied cones may reuse")
    parser.add_argument("--constant", action="append", default=[], help="an input held in both designs, NAME=0|1")
    parser.add_argument("--rare", type=int, default=256, help="fewest ones and zeros of a net that is reused")
    parser.add_argument("--out", required=True, help="register list")
    parser.add_argument("--edits", required=True, help="edit list for the layout database")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    table = {}
    old = Design(args.old, cells, table, True)
    new = Design(args.new, cells, table, True)

    old_points = old.endpoints()
    new_points = new.endpoints()
    common = {point: (old_points[point], net) for point, net in new_points.items() if point in old_points}
    other_structure = sum(1 for old_net, new_net in common.values() if old.signature(old_net) != new.signature(new_net))
    constants = {name: int(value) for name, value in (word.split("=") for word in args.constant)}
    judge = Judge(args.width, args.exhaustive, args.seed, constants)
    changed_points, judged = compare(old, new, common, judge)
    changed = defaultdict(list)
    for name, pin in changed_points:
        changed[name].append(pin)

    old_holders = {name for name in old.instances if old.is_holder(name)}
    new_holders = {name for name in new.instances if new.is_holder(name)}
    added = sorted(new_holders - old_holders)
    removed = sorted(old_holders - new_holders)
    other_kind = sorted(name for name in old_holders & new_holders if old.cell(name)["kind"] != new.cell(name)["kind"])

    problems = []
    for name in added:
        if not new.instances[name][0].startswith("sg13g2_df"):
            problems.append(f"{name}: a {new.instances[name][0]} is added")
    for name in removed:
        problems.append(f"{name}: removed")
    for name, pins in changed.items():
        if name == "port":
            problems.append(f"output ports whose function changed: {' '.join(pins)}")
        elif not new.instances[name][0].startswith("sg13g2_df"):
            problems.append(f"{name} ({new.instances[name][0]}): function of {' '.join(pins)} changed")
        elif set(pins) & (ASYNC_PINS | CLOCK_PINS):
            problems.append(f"{name}: clock or reset pin changed ({' '.join(pins)})")
    for name in other_kind:
        problems.append(f"{name}: another kind of register")

    # the fresh cones of changed pins and of the new registers' data pins
    added_set = set(added)
    roots = [(name, pin) for name, pins in sorted(changed.items()) if name != "port" for pin in pins]
    for name in added:
        master, pins = new.instances[name]
        roots.extend((name, pin) for pin in sorted(pins)
                     if pin_direction(cells, master, pin) != "output" and pin not in ASYNC_PINS | CLOCK_PINS)

    # Nets of the routed design by their value on the random words. A net of a copied cone that has the value
    # of one of them, and the same function on every value of its leaves where they are few, is taken from the
    # routed design instead of copied. Nets that are almost always 0 or 1 are left out, since their value tells
    # little.
    layout = Design(args.layout, cells, {}, False) if args.layout else None
    by_value = {}
    if layout:
        for net, driver in sorted(layout.driver.items()):
            if layout.leaf(net) is not None:
                continue
            value = judge.value(layout, net)
            ones = value.bit_count()
            if min(ones, args.width - ones) < args.rare:
                continue
            name, pin = driver[1], driver[2]
            rank = (layout.cell(name)["buffer"], name.startswith("hold"), len(net), net)
            if value not in by_value or rank < by_value[value][0]:
                by_value[value] = (rank, net, name, pin)
    reused = {}
    rejected = 0

    def reuse(net):
        nonlocal rejected
        if not layout:
            return None
        match = by_value.get(judge.value(new, net))
        if match is None:
            return None
        if judge.same_everywhere(new, net, layout, match[1]) is False:
            rejected += 1
            return None
        return match

    copied = set()
    leaves = {}
    seen = set()
    for name, pin in roots:
        stack = [new.instances[name][1][pin]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = new.leaf(net)
            if leaf is not None:
                leaves[net] = leaf
                continue
            match = reuse(net)
            if match is not None:
                reused[net] = match
                continue
            gate, _, inputs = new.gate_inputs(net)
            copied.add(gate)
            stack.extend(n for _, n in inputs)

    def source(net):
        """Where a pin of the edit connects: a net of its own, or a leaf of the released design."""
        if net in reused:
            return ["output", reused[net][2], reused[net][3]]
        leaf = new.leaf(net)
        if leaf is None:
            return ["net", eco_name(args.prefix, net)]
        if leaf[0] == "port":
            return ["port", leaf[1]]
        if leaf[0] == "const":
            return ["tie", leaf[1]]
        if leaf[0] == "output":
            if leaf[1] in added_set:
                return ["net", net]
            return ["output", leaf[1], leaf[2]]
        problems.append(f"leaf {net} is {leaf[0]}")
        return ["undriven", net]

    # registers of the released design by clock, reset and top level of hierarchy, for a new register's clock
    def group_key(name):
        pins = new.instances[name][1]
        reset = pins.get("RESET_B", pins.get("SET_B"))
        reset_leaf = new.leaf(reset) if reset else None
        reset_key = f"tie{reset_leaf[1]}" if reset_leaf and reset_leaf[0] == "const" else reset
        return (pins.get("CLK"), reset_key, name.split(".")[0])

    groups = defaultdict(list)
    for name in sorted(old_holders & new_holders):
        if new.instances[name][0].startswith("sg13g2_df"):
            groups[group_key(name)].append(name)
    group_names = {}

    edits = []
    for name in added:
        master, pins = new.instances[name]
        key = group_key(name)
        members = groups.get(key)
        if not members:
            members = [member for (clock, reset, _), names in groups.items() if (clock, reset) == key[:2]
                       for member in names]
        if not members:
            problems.append(f"{name}: no register of the released design shares its clock and reset")
            continue
        if key not in group_names:
            group_names[key] = f"group{len(group_names)}"
            edits.append(line("group", group_names[key], *members))
        reset = "none"
        for pin in sorted(ASYNC_PINS & set(pins)):
            leaf = new.leaf(pins[pin])
            reset = f"{pin}:tie{leaf[1]}" if leaf and leaf[0] == "const" else f"{pin}:like"
        edits.append(line("register", name, master, group_names[key], reset, key[0]))
    for gate in sorted(copied):
        edits.append(line("cell", eco_name(args.prefix, gate), new.instances[gate][0]))
    for gate in sorted(copied):
        master, pins = new.instances[gate]
        for pin, net in sorted(pins.items()):
            if pin_direction(cells, master, pin) == "output":
                edits.append(line("connect", eco_name(args.prefix, gate), pin, "net", eco_name(args.prefix, net)))
            else:
                edits.append(line("connect", eco_name(args.prefix, gate), pin, *source(net)))
    for name in added:
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin_direction(cells, master, pin) == "output":
                edits.append(line("connect", name, pin, "net", net))
            elif pin not in ASYNC_PINS | CLOCK_PINS:
                edits.append(line("connect", name, pin, *source(net)))
    for name, pin in roots:
        if name not in added_set:
            edits.append(line("reconnect", name, pin, *source(new.instances[name][1][pin])))

    with open(args.edits, "w") as file:
        file.write("\n".join(edits) + "\n")

    def by_group(names):
        counts = defaultdict(int)
        for name in names:
            counts[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])] += 1
        return [f"  {group} {count}" for group, count in sorted(counts.items())]

    masters = defaultdict(int)
    for gate in copied:
        masters[new.instances[gate][0]] += 1
    report = [f"old {args.old}", f"new {args.new}",
              f"compare_points old {len(old_points)} new {len(new_points)} common {len(common)}",
              f"other_structure {other_structure}"]
    report += [f"  {how} {count}" for how, count in sorted(judged.items())]
    report += [f"changed {len(changed)}"]
    report += [f"  {name} {' '.join(pins)}" for name, pins in sorted(changed.items())]
    report += [f"new {len(added)}"] + by_group(added)
    report += [f"removed {len(removed)}"] + [f"  {name}" for name in removed]
    report += [f"cone_cells {len(copied)}"] + [f"  {master} {count}" for master, count in sorted(masters.items())]
    report += [f"cone_leaves {len(leaves)}"]
    report += [f"reused_nets {len(reused)}", f"reuse_rejected {rejected}"]
    report += [f"  {net} {match[1]}" for net, match in sorted(reused.items())]
    report += [f"problem {problem}" for problem in problems]
    with open(args.out, "w") as file:
        file.write("\n".join(report) + "\n")
    if problems:
        for problem in problems:
            print(f"problem: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
