#!/usr/bin/env python3
"""Check the scan chain listing against a netlist and write the chain lengths as a SystemVerilog include."""

import argparse
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.MULTILINE)


def plain_name(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chains[int(fields[0])].append(plain_name(fields[1]))
    return chains


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    port = SCAN_PORT.search(text)
    if not port:
        sys.exit(f"{path}: no scan_in port")
    flops = {plain_name(name) for cell, name in INSTANCE.findall(text) if cell.startswith("sg13g2_sdf")}
    return int(port.group(1)) + 1, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    count, flops = read_netlist(args.netlist)
    problems = []

    # one chain for each bit of scan_in
    if sorted(chains) != list(range(count)):
        problems.append(f"chains listed: {sorted(chains)}, expected 0 to {count - 1}")

    seen = set()
    for chain, members in sorted(chains.items()):
        for name in members:
            if name in seen:
                problems.append(f"chain {chain}: {name} is listed twice")
            elif name not in flops:
                problems.append(f"chain {chain}: {name} is not a scan flop of the netlist")
            seen.add(name)

    # every scan flop must sit on a chain, except the spare cells' flops, which stay off them until a change uses them;
    # SPARES_USED names the spare cells that a change has connected
    used = set(os.environ.get("SPARES_USED", "").split())
    spares = {name for name in flops if name.startswith("spare") and name not in used}
    for name in sorted(set(flops) - seen - spares):
        problems.append(f"{name} is on no chain")
    for name in sorted(spares & seen):
        problems.append(f"spare flop {name} is on a chain")
    print(f"scan chains: {len(spares)} spare flops left off the chains")
    if used & seen:
        print(f"scan chains: spare flops in use on the chains: {' '.join(sorted(used & seen))}")

    for problem in problems[:20]:
        print(f"scan chains: {problem}", file=sys.stderr)
    if problems:
        sys.exit(f"scan chains: {len(problems)} problems")

    lengths = [len(chains[chain]) for chain in range(count)]
    with open(args.out, "w") as include:
        include.write(f"localparam int CHAINS = {count};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    for chain, length in enumerate(lengths):
        print(f"chain {chain}: {length} flops")
    print(f"{sum(lengths)} scan flops on the chains, {len(spares)} spare flops off them")


if __name__ == "__main__":
    main()
