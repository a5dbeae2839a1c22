#!/usr/bin/env python3
"""Write a copy of a scan-stitched netlist in which one flop of a chain is bypassed."""

import argparse
import re
import sys

from scan_chains import read_chains


def instance_pattern(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        written = re.escape(name)
    else:
        written = re.escape("\\" + name) + r"\s"
    return re.compile(r"^(\s*sg13g2_sdf\w+\s+" + written + r"\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)


def scan_input(text, name):
    found = instance_pattern(name).search(text)
    if not found:
        sys.exit(f"break scan link: {name} is not in the netlist")
    pin = re.search(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(2))
    if not pin:
        sys.exit(f"break scan link: {name} has no SCD connection")
    return found, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = read_chains(args.chains).get(args.chain, [])
    if len(members) < 3:
        sys.exit(f"break scan link: chain {args.chain} has {len(members)} flops")
    with open(args.netlist) as netlist:
        text = netlist.read()

    # The flop in the middle takes the scan input of the flop before it, so the chain
    # loses that flop and becomes one shorter.
    position = len(members) // 2
    skipped = members[position - 1]
    target = members[position]
    _, skipped_pin = scan_input(text, skipped)
    net = skipped_pin.group(1).strip()
    found, pin = scan_input(text, target)
    body = found.group(2)
    body = body[:pin.start()] + f".SCD({net} )" + body[pin.end():]
    text = text[:found.start(2)] + body + text[found.end(2):]

    with open(args.out, "w") as netlist:
        netlist.write(text)
    print(f"chain {args.chain}: {target} takes its scan input from net {net.lstrip(chr(92))}, "
          f"so {skipped} is bypassed and the chain is {len(members) - 1} flops long")


if __name__ == "__main__":
    main()
