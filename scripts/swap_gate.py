"""Copy a netlist with one AND2 gate on a data path turned into an OR2.

The gate is the first, by instance name, whose output drives the D pin of a flip-flop alone, so the fault
reaches a register input through no other logic. The instance keeps its name and pins (A, B, X).
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-cell", default="sg13g2_and2_1")
    parser.add_argument("--to-cell", default="sg13g2_or2_1")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    gates = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip().removeprefix("\\")
        pins = dict(PIN.findall(match.group(3)))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin))
        if master == args.from_cell:
            gates[name] = (match, pins)
    if not gates:
        sys.exit(f"no {args.from_cell} in {args.netlist}")

    for name in sorted(gates):
        match, pins = gates[name]
        net = pins.get("X")
        sinks = [load for load in loads.get(net, []) if load[1] != name]
        if len(sinks) == 1 and sinks[0][0].startswith("sg13g2_sdf") and sinks[0][2] == "D":
            register = sinks[0][1]
            break
    else:
        sys.exit(f"no {args.from_cell} drives a flip-flop's D pin alone")

    start = match.start(1)
    faulty = text[:start] + args.to_cell + text[start + len(args.from_cell):]
    with open(args.out, "w") as file:
        file.write(faulty)
    print(f"fault: {name} {args.from_cell} -> {args.to_cell}, drives D of {register}")


if __name__ == "__main__":
    main()
