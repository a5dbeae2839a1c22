import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--um-per-pixel", type=float, default=2.0)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# spare cells that the ECO uses, from the edit stage's table
used = {}
with open(args.spares) as file:
    header = file.readline().rstrip("\n").split("\t")
    if header != ["cluster", "cell", "master", "role"]:
        sys.exit(f"{args.spares}: unexpected header {header}")
    for line in file:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            sys.exit(f"{args.spares}: unparsed line {line!r}")
        used[fields[1]] = "flop" if "sdf" in fields[2] else "logic"

rerouted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
start = open(args.start).read()
start = start[start.index("\nNETS "):start.index("\nEND NETS")]
released = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+)", start, re.M)}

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
pixels = bytearray(b"\x10\x10\x14" * columns * rows)


def paint(x0, y0, x1, y1, rgb):
    for row in range(max(int(y0 / scale), 0), min(int(y1 / scale) + 1, rows)):
        start = (rows - 1 - row) * columns
        for column in range(max(int(x0 / scale), 0), min(int(x1 / scale) + 1, columns)):
            pixels[3 * (start + column):3 * (start + column) + 3] = rgb


# macros grey, other cells faint, spare clusters dim violet
for name, master, x, y, orient in placed:
    x = int(x) / units
    y = int(y) / units
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        paint(x, y, x + width, y + height, b"\x60\x60\x68")
    elif not master.startswith("sg13g2_fill"):
        paint(x, y, x, y, b"\x2c\x2c\x34" if not name.startswith("spare") else b"\x70\x40\x90")

# wires of the rerouted nets: new nets white, released nets that changed cyan
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
drawn = set()
for block in re.split(r"\n\s*- ", nets)[1:]:
    name = block.split(None, 1)[0].replace("\\", "")
    if name not in rerouted:
        continue
    drawn.add(name)
    colour = b"\xff\xff\xff" if name not in released else b"\x30\xd0\xe0"
    for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", block):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment)
        previous = None
        for px, py in points:
            x = previous[0] if px == "*" else int(px) / units
            y = previous[1] if py == "*" else int(py) / units
            if previous is not None:
                paint(min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y), colour)
            previous = (x, y)

# used spares on top: the flip-flop red, gates yellow
found = set()
for name, master, x, y, orient in placed:
    kind = used.get(name)
    if kind is None:
        continue
    found.add(name)
    x = int(x) / units
    y = int(y) / units
    paint(x - 2 * scale, y - 2 * scale, x + 3 * scale, y + 3 * scale, b"\xf0\x40\x30" if kind == "flop" else b"\xf0\xc0\x30")

missing = set(used) - found
if missing:
    sys.exit(f"{len(missing)} used spares are not placed in {args.layout}, such as {sorted(missing)[0]}")
if rerouted - drawn:
    sys.exit(f"{len(rerouted - drawn)} rerouted nets have no wires in {args.layout}, such as {sorted(rerouted - drawn)[0]}")

header = f"P6 {columns} {rows} 255\n".encode()
subprocess.run(["convert", "ppm:-", args.out], input=header + bytes(pixels), check=True)
print(f"used spares {len(found)}, rerouted nets {len(drawn)}, of them new {len(drawn - released)}")
