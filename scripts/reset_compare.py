import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="synthesized netlist of the release before")
parser.add_argument("--after", required=True, help="synthesized netlist of this release")
parser.add_argument("--rename", action="append", default=[],
                    help="OLD[h:l]=NEW[h:l], a register of the release before under its new name")
parser.add_argument("--new", action="append", default=[],
                    help="PATTERN=KIND, registers that this release adds, with the reset kind each must have")
parser.add_argument("--gone", action="append", default=[],
                    help="PATTERN, registers of the release before that this release removes")
parser.add_argument("--macro-pins", default="A_ADDR,A_DIN,A_BM,B_ADDR,B_DIN,B_BM")
args = parser.parse_args()

# register kinds by the synthesis cell name that the instance keeps
KINDS = {
    "DFF_P": "none", "DFFE_PP": "none",
    "DFF_PP0": "asynchronous", "DFF_PN0": "asynchronous", "DFF_PP1": "asynchronous", "DFF_PN1": "asynchronous",
    "DFFE_PP0P": "asynchronous", "DFFE_PN0P": "asynchronous", "DFFE_PP1P": "asynchronous", "DFFE_PN1P": "asynchronous",
    "SDFF_PP0": "synchronous", "SDFF_PN0": "synchronous", "SDFF_PP1": "synchronous", "SDFF_PN1": "synchronous",
    "SDFFE_PP0P": "synchronous", "SDFFE_PN0P": "synchronous", "SDFFCE_PP0P": "synchronous",
}
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+)\$_(\w+?)_\s+\($", re.M)


def fail(message):
    sys.exit(f"reset compare: FAIL: {message}")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if "\nendmodule" not in text:
        fail(f"{path}: no complete module")
    registers = {}
    outputs = {}
    for match in INSTANCE.finditer(text):
        master, name, kind = match.groups()
        if kind not in KINDS:
            fail(f"{path}: register {name} has the unknown kind {kind}")
        if name in registers:
            fail(f"{path}: register {name} appears twice")
        registers[name] = KINDS[kind]
        body = text[match.end():text.index(");", match.end())]
        output = re.search(r"\.Q\(\s*(.+?)\s*\)\s*(?:,|$)", body, re.S)
        if output:
            outputs[output.group(1).replace(" ", "")] = name
    if not registers:
        fail(f"{path}: no register found")
    return text, registers, outputs


before_text, before, _ = read_netlist(args.before)
after_text, after, after_outputs = read_netlist(args.after)

# registers renamed by this release
for rename in args.rename:
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]=(\S+)\[(\d+):(\d+)\]", rename)
    if not match:
        fail(f"cannot read the renaming {rename!r}")
    old, old_high, old_low, new, new_high, new_low = match.groups()
    if int(old_high) - int(old_low) != int(new_high) - int(new_low):
        fail(f"the renaming {rename!r} changes the width")
    for offset in range(int(old_high) - int(old_low) + 1):
        old_bit = f"{old}[{int(old_low) + offset}]"
        if old_bit not in before:
            fail(f"{args.before}: no register {old_bit} to rename")
        before[f"{new}[{int(new_low) + offset}]"] = before.pop(old_bit)

failures = []

# registers that drive the macros' address, data and mask pins directly
pins = args.macro_pins.split(",")
macros = re.findall(r"^\s*(RM_\w+)\s+\\(\S+)\s+\((.*?)\);", after_text, re.M | re.S)
if not macros:
    fail(f"{args.after}: no SRAM macro found")
direct = 0
other = 0
drivers = set()
for master, name, body in macros:
    for pin in pins:
        match = re.search(rf"\.{pin}\(\s*(\{{.*?\}}|[^()]*?)\s*\)", body, re.S)
        if not match:
            continue
        nets = [net.strip().replace(" ", "") for net in match.group(1).strip("{}").split(",")]
        for net in nets:
            register = after_outputs.get(net)
            if register is None:
                other += 1
                continue
            direct += 1
            drivers.add(register)
            if after[register] == "asynchronous":
                failures.append(f"{name}/{pin} is driven by {register}, which has an asynchronous reset")
print(f"macro {'/'.join(pins)} pins: {direct} driven by a register, {other} by logic or a constant")
if direct == 0:
    failures.append("no macro address, data or mask pin is driven by a register")

common = sorted(set(before) & set(after))
gained = [name for name in common if before[name] == "none" and after[name] != "none"]
# a register on a macro address, data or mask pin may lose its reset, and no other
dropped = [name for name in common if before[name] != "none" and after[name] == "none"]
lost = [name for name in dropped if name not in drivers]
cleared = [name for name in dropped if name in drivers]
changed = [name for name in common if before[name] != after[name] and name not in gained + dropped]
only_before = sorted(set(before) - set(after))
only_after = sorted(set(after) - set(before))

# registers that this release adds or removes on purpose, matched by name without the bit index
expected_new = []
for entry in args.new:
    pattern, _, kind = entry.partition("=")
    if kind not in set(KINDS.values()):
        fail(f"the new register entry {entry!r} names no reset kind of {sorted(set(KINDS.values()))}")
    expected_new.append((pattern, kind, []))
expected_gone = [(pattern, []) for pattern in args.gone]
unexpected_new = []
for name in only_after:
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, kind, matched in expected_new:
        if fnmatch.fnmatchcase(base, pattern):
            matched.append(name)
            if after[name] != kind:
                failures.append(f"the new register {name} has the reset kind {after[name]}, not {kind}")
            break
    else:
        unexpected_new.append(name)
unexpected_gone = []
for name in only_before:
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, matched in expected_gone:
        if fnmatch.fnmatchcase(base, pattern):
            matched.append(name)
            break
    else:
        unexpected_gone.append(name)
for pattern, kind, matched in expected_new:
    if not matched:
        failures.append(f"no new register matches {pattern}")
for pattern, matched in expected_gone:
    if not matched:
        failures.append(f"no removed register matches {pattern}")
print(f"registers: {len(before)} before, {len(after)} after, {len(common)} in both")
print(f"gained a reset: {len(gained)}, lost one: {len(lost)}, changed kind: {len(changed)}")
print(f"lost the reset on a macro address, data or mask pin: {len(cleared)}" + (f" ({cleared[0]} .. {cleared[-1]})" if cleared else ""))
print(f"only before: {len(only_before)} ({len(only_before) - len(unexpected_gone)} removed as listed), "
      f"only after: {len(only_after)} ({len(only_after) - len(unexpected_new)} added as listed)")
for pattern, kind, matched in expected_new:
    print(f"new {pattern}: {len(matched)} bits, reset {kind}")
for pattern, matched in expected_gone:
    print(f"removed {pattern}: {len(matched)} bits")
for label, names in (("gained a reset", gained), ("lost its reset", lost), ("changed its reset", changed),
                     ("is not in this release", unexpected_gone), ("is new in this release", unexpected_new)):
    if names:
        failures.append(f"{len(names)} registers {label}, such as {names[0]}")

if failures:
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1)
print("PASS: no register gained a reset, none lost one but on a macro address, data or mask pin, no register there has one, "
      "and every added or removed register is listed, the added ones with their reset")
