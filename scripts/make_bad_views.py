#!/usr/bin/env python3
"""Write broken copies of a written SDC and of the abstract, each with one fault that its check must name."""

import argparse
import os
import re
import sys


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if not count:
        sys.exit(f"make_bad_views: no {what} to change")
    return changed


def bad_constraints(text, layout):
    # a comment that names the layout by its place on this machine
    yield "sdc_path", f"# written from {os.path.realpath(layout)}\n" + text

    # the environment file read in, as the source constraints do
    yield "sdc_source", text + "source constraints/environment.sdc\n"

    # a port budget left to the sign-off helper's procedure
    helper = "set_input_delay 3.7 -max -add_delay {*}[at_mean_arrival clk_core] [get_ports {smp_valid}]\n"
    yield "sdc_helper", text + helper

    # a port that the netlist does not have
    yield "sdc_port", replace_once(text, r"\[get_ports \{dfct_valid\}\]", "[get_ports {dfct_vld}]", "dfct_valid port")

    # a reference pin of a register that the netlist does not have
    yield "sdc_reference", replace_once(text, r"(-reference_pin \[get_pins \{[^}/]*)/", r"\1_stale/", "reference pin")


def bad_abstracts(text):
    # the first signal pin's shape taken out
    pin = re.search(r"^  PIN (\S+)\n(?:(?!  END ).*\n)*?\s+RECT [^\n]*\n", text, flags=re.MULTILINE)
    if not pin:
        sys.exit("make_bad_views: no signal pin with a shape")
    start, end = pin.span()
    block = pin.group(0)
    yield "lef_no_shape", text[:start] + re.sub(r"^\s+RECT [^\n]*\n", "", block, flags=re.MULTILINE) + text[end:]

    # the same shape moved 100 um into the block, off every edge
    def inward(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1 + 100:g} {y1 + 100:g} {x2 + 100:g} {y2 + 100:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", inward, block, count=1)
    yield "lef_off_edge", text[:start] + moved + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layout", required=True, help="a file whose path on this machine goes into one copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.sdc) as sdc:
        constraints = sdc.read()
    with open(args.lef) as lef:
        abstract = lef.read()
    for name, text in bad_constraints(constraints, args.layout):
        with open(os.path.join(args.out, name + ".sdc"), "w") as out:
            out.write(text)
    for name, text in bad_abstracts(abstract):
        with open(os.path.join(args.out, name + ".lef"), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
