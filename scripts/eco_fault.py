"""Copy a netlist with one gate that an ECO added turned into a gate of another function.

The gate is the first, by instance name, of those named with the ECO's prefix whose output drives the D pin of a
flip-flop alone, so the fault reaches a register input through no other logic. It keeps its name and pins.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# masters with the same pins and another function
SWAPS = {
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_xor2_1": "sg13g2_xnor2_1",
    "sg13g2_xnor2_1": "sg13g2_xor2_1",
}
OUTPUTS = ("X", "Y")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True, help="start of the names of the cells that the ECO added")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    gates = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip().removeprefix("\\")
        pins = dict(PIN.findall(match.group(3)))
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((master, name, pin))
        if master in SWAPS and name.startswith(args.prefix):
            gates[name] = (match, master, pins)
    if not gates:
        sys.exit(f"no gate named {args.prefix}* of {' '.join(sorted(SWAPS))} in {args.netlist}")

    for name in sorted(gates):
        match, master, pins = gates[name]
        net = next((pins[pin] for pin in OUTPUTS if pin in pins), None)
        sinks = loads.get(net, [])
        if len(sinks) == 1 and sinks[0][0].startswith("sg13g2_sdf") and sinks[0][2] == "D":
            register = sinks[0][1]
            break
    else:
        sys.exit(f"no gate named {args.prefix}* drives a flip-flop's D pin alone")

    start = match.start(1)
    faulty = text[:start] + SWAPS[master] + text[start + len(master):]
    with open(args.out, "w") as file:
        file.write(faulty)
    print(f"fault: {name} {master} -> {SWAPS[master]}, drives D of {register}")


if __name__ == "__main__":
    main()
