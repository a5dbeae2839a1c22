import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="register groups of the release before, from the census")
parser.add_argument("--after", required=True, help="register groups of this release, from the census")
parser.add_argument("--reasons", required=True, help="register patterns left ungated, with their reasons")
parser.add_argument("--out", required=True)
args = parser.parse_args()

HEADER = ["register", "flip-flops", "load_enable", "enable_net", "clock", "duty", "under_10pct"]


def fail(message):
    sys.exit(f"gating table: FAIL: {message}")


def read_groups(path):
    lines = open(path).read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# "):
        fail(f"{path}: no source line and header")
    if lines[1].split("\t") != HEADER:
        fail(f"{path}: unexpected header {lines[1]!r}")
    registers = collections.OrderedDict()
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: unparsed line {line!r}")
        name, flops, kind, net, clock, duty, under = fields
        if not flops.isdigit() or kind not in ("clock gate", "multiplexer", "not found", "none"):
            fail(f"{path}:{number}: unparsed line {line!r}")
        if duty in ("", "unknown"):
            duty = None
        else:
            try:
                duty = float(duty)
            except ValueError:
                fail(f"{path}:{number}: unparsed duty {duty!r}")
        registers.setdefault(name, []).append({"flops": int(flops), "kind": kind, "net": net, "clock": clock, "duty": duty})
    return lines[0][2:], registers


before_source, before = read_groups(args.before)
after_source, after = read_groups(args.after)

reasons = []
for number, line in enumerate(open(args.reasons).read().splitlines(), 1):
    if not line or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 2 or not fields[1].strip():
        fail(f"{args.reasons}:{number}: expected a pattern and a reason, got {line!r}")
    reasons.append({"pattern": fields[0], "reason": fields[1], "used": 0})


def reason_for(name):
    for entry in reasons:
        if fnmatch.fnmatchcase(name, entry["pattern"]):
            entry["used"] += 1
            return entry["reason"]
    return None


def total(rows, kinds=None):
    return sum(row["flops"] for row in rows if kinds is None or row["kind"] in kinds)


def duty_text(value):
    if value is None:
        return ""
    return "under 0.01%" if value < 0.00005 else f"{100 * value:.2f}%"


def widest(rows, kinds):
    chosen = [row for row in rows if row["kind"] in kinds]
    return max(chosen, key=lambda row: row["flops"]) if chosen else None


# registers clocked through gates now, whole or in part
newly_gated = []
still_gated = []
for name, rows in after.items():
    gated = [row for row in rows if row["kind"] == "clock gate"]
    if not gated:
        continue
    duty = max((row["duty"] for row in gated if row["duty"] is not None), default=None)
    nets = {row["net"] for row in gated}
    old = before.get(name, [])
    if old and total(old, ("clock gate",)) == total(old):
        still_gated.append((name, total(gated), nets, duty))
        continue
    row = widest(old, ("multiplexer",))
    old_duty = row["duty"] if row else None
    newly_gated.append((name, total(gated), nets, duty, old_duty))

# every register still loading through a multiplexer under a tenth, or whose enable was not found, needs a reason
left = []
missing = []
for name, rows in after.items():
    kept = [row for row in rows if row["kind"] == "multiplexer" and row["duty"] is not None and row["duty"] < 0.1]
    unknown = [row for row in rows if row["kind"] == "not found"]
    if not kept and not unknown:
        continue
    reason = reason_for(name)
    if reason is None:
        missing.append(name)
        continue
    duty = max((row["duty"] for row in kept), default=None)
    left.append((name, total(kept) + total(unknown), "not found" if unknown and not kept else duty_text(duty), reason))
if missing:
    fail(f"no reason is given for {len(missing)} registers left ungated, such as {missing[0]}")
# the census finds a select by its structure, which synthesis may change, so a reason can go unused in a build
unused = [entry["pattern"] for entry in reasons if not entry["used"]]


# collapse indexed copies (g_entry[3]) into one row
def collapse(entries):
    merged = collections.OrderedDict()
    for entry in entries:
        key = re.sub(r"\[\d+\]", "[*]", entry[0])
        if key in merged:
            merged[key]["copies"] += 1
            merged[key]["flops"] += entry[1]
            merged[key]["gates"] |= entry[2]
            merged[key]["duty"] = max(value for value in (merged[key]["duty"], entry[3]) if value is not None) \
                if (merged[key]["duty"] is not None or entry[3] is not None) else None
        else:
            merged[key] = {"copies": 1, "flops": entry[1], "gates": set(entry[2]), "duty": entry[3],
                           "old": entry[4] if len(entry) > 4 else None}
    return merged


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


text = ["Clock-gated register groups", "===========================", ""]
text += [f"Generated by scripts/gating_table.py from the census of release 1.1 ({before_source}) and of "
         f"release 1.2 ({after_source}). Do not edit.", ""]
text += ["Register groups clocked through ``hds_clock_gate`` in release 1.2, each with its flip-flops, its gates, "
         "the duty of its gate enable in the workload run of release 1.2, and the duty that the census of "
         "release 1.1 found for the select of its load multiplexer. A blank duty of release 1.1 means that the census "
         "found no multiplexer select shared by the group.", ""]
rows = []
for key, entry in collapse(newly_gated).items():
    rows.append([f"``{key}``", f"{entry['flops']:,}", str(len(entry["gates"])), duty_text(entry["duty"]), duty_text(entry["old"])])
text += table(["register", "flip-flops", "gates", "enable duty, 1.2", "select duty, 1.1"], rows)
flops = sum(entry[1] for entry in newly_gated)
gates = len(set().union(*(entry[2] for entry in newly_gated)))
text += [f"In all {flops:,} flip-flops behind {gates} gates. A gate that clocks two registers is counted once in the total.", ""]

text += ["Register groups that were already gated in release 1.1, an entry each:", ""]
rows = []
for key, entry in collapse(still_gated).items():
    rows.append([f"``{key}``", f"{entry['flops']:,}", str(len(entry["gates"])), duty_text(entry["duty"])])
text += table(["register", "flip-flops", "gates", "enable duty, 1.2"], rows)

text += ["Registers that load under a tenth of the workload's cycles through a multiplexer in release 1.2, "
         "or whose load enable the census could not isolate, with the reason they keep their clock:", ""]
rows = [[f"``{name}``", f"{flops:,}", duty, reason] for name, flops, duty, reason in left]
text += table(["register", "flip-flops", "duty", "reason"], rows)

open(args.out, "w").write("\n".join(text))
print(f"gated in release 1.2: {len(newly_gated)} registers, {flops} flip-flops, {gates} gates; "
      f"gated before: {len(still_gated)}; left with a reason: {len(left)}; reasons unused: {' '.join(unused) or 'none'}")
