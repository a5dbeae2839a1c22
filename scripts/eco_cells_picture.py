import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--um-per-pixel", type=float, default=2.0)
args = parser.parse_args()

# macro sizes from their abstracts
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# added cells by kind, from the list that the finish stage writes
kinds = {}
with open(args.cells) as file:
    header = file.readline().rstrip("\n").split("\t")
    if header != ["cell", "master", "change"]:
        sys.exit(f"{args.cells}: unexpected header {header}")
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"{args.cells}: unparsed line {line!r}")
        name, master, change = fields
        name = name.replace("\\", "")
        if change != "added":
            continue
        if "dfrbp" in master or "sdfrbp" in master:
            kinds[name] = "flop"
        elif name.startswith("eco1_clkbuf"):
            kinds[name] = "clock"
        elif re.match(r"(fanout|load_slew|rebuffer|hold|split)", name):
            kinds[name] = "repair"
        else:
            kinds[name] = "logic"

text = open(args.layout).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
if not placed:
    sys.exit(f"{args.layout}: no placed component")

scale = args.um_per_pixel
columns = int(die[2] / scale) + 1
rows = int(die[3] / scale) + 1
pixels = bytearray(b"\x18\x18\x20" * columns * rows)


def paint(x0, y0, x1, y1, rgb):
    for row in range(max(int(y0 / scale), 0), min(int(y1 / scale) + 1, rows)):
        start = (rows - 1 - row) * columns
        for column in range(max(int(x0 / scale), 0), min(int(x1 / scale) + 1, columns)):
            pixels[3 * (start + column):3 * (start + column) + 3] = rgb


colours = {"flop": b"\xf0\x40\x30", "logic": b"\xf0\xc0\x30", "clock": b"\x40\xa0\xff", "repair": b"\x60\xe0\x60"}
counts = {kind: 0 for kind in colours}
found = set()
for name, master, x, y, orient in placed:
    x = int(x) / units
    y = int(y) / units
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        paint(x, y, x + width, y + height, b"\x70\x70\x78")
for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    kind = kinds.get(name)
    if kind is None:
        continue
    found.add(name)
    counts[kind] += 1
    x = int(x) / units
    y = int(y) / units
    paint(x - scale, y - scale, x + 2 * scale, y + 2 * scale, colours[kind])

missing = set(kinds) - found
if missing:
    sys.exit(f"{len(missing)} added cells are not placed in {args.layout}, such as {sorted(missing)[0]}")

header = f"P6 {columns} {rows} 255\n".encode()
subprocess.run(["convert", "ppm:-", args.out], input=header + bytes(pixels), check=True)
print(" ".join(f"{kind} {count}" for kind, count in counts.items()))
