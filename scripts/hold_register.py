#!/usr/bin/env python3
"""Write a copy of a netlist in which one register loses its reset and takes its own output as data."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="the instance name, or the start of it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # flop cells of the kit, with or without scan; the escaped name ends at white space
    pattern = re.compile(r"^(\s*sg13g2_s?df\w+\s+\\?" + re.escape(args.register) + r"\S*\s*\()(.*?)(\);)",
                         re.MULTILINE | re.DOTALL)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"hold register: {len(found)} registers named {args.register}*, not one")
    body = found[0].group(2)
    output = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    data = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if not output or not data:
        sys.exit(f"hold register: {args.register} has no Q or no D connection")
    net = output.group(1).strip()
    body = body[:data.start()] + f".D({net} )" + body[data.end():]
    body = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", body)
    text = text[:found[0].start(2)] + body + text[found[0].end(2):]

    with open(args.out, "w") as netlist:
        netlist.write(text)
    print(f"{args.register} has no reset and takes its data from its own output, net {net.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
