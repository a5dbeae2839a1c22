import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gate-master", default="sg13g2_slgcp_1")
parser.add_argument("--spare-prefix", default="spare")
parser.add_argument("--out", required=True)
parser.add_argument("--um-per-pixel", type=float, default=2.0)
args = parser.parse_args()

# macro sizes from their abstracts
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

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


# standard-cell density in the background, over bins of 8 x 8 pixels, macros in grey
bin_size = 8
bin_columns = columns // bin_size + 1
bin_rows = rows // bin_size + 1
density = [0] * (bin_columns * bin_rows)
for name, master, x, y, orient in placed:
    if master in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
        continue
    column = min(int(int(x) / units / scale), columns - 1) // bin_size
    row = min(int(int(y) / units / scale), rows - 1) // bin_size
    density[row * bin_columns + column] += 1
densest = max(density)
for index, count in enumerate(density):
    if count:
        level = 0x30 + int(0x90 * count / densest)
        x0 = (index % bin_columns) * bin_size * scale
        y0 = (index // bin_columns) * bin_size * scale
        paint(x0, y0, x0 + (bin_size - 1) * scale, y0 + (bin_size - 1) * scale, bytes((level // 3, level * 2 // 3, level // 3)))
macros = 0
for name, master, x, y, orient in placed:
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(x) / units
        y = int(y) / units
        paint(x, y, x + width, y + height, b"\x70\x70\x78")
        macros += 1

# clock gates as cyan squares, spare clusters as magenta frames around their cells
gates = 0
clusters = {}
for name, master, x, y, orient in placed:
    name = name.replace("\\", "")
    x = int(x) / units
    y = int(y) / units
    if master == args.gate_master:
        paint(x - 2 * scale, y - 2 * scale, x + 3 * scale, y + 3 * scale, b"\x30\xe0\xf0")
        gates += 1
    match = re.match(rf"{re.escape(args.spare_prefix)}(\d+)_", name)
    if match:
        box = clusters.setdefault(match.group(1), [x, y, x, y])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x)
        box[3] = max(box[3], y)
for x0, y0, x1, y1 in clusters.values():
    margin = 6 * scale
    x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
    for edge in ((x0, y0, x1, y0 + 2 * scale), (x0, y1 - 2 * scale, x1, y1),
                 (x0, y0, x0 + 2 * scale, y1), (x1 - 2 * scale, y0, x1, y1)):
        paint(*edge, b"\xf0\x40\xe0")

if not macros:
    sys.exit(f"{args.layout}: no macro of the given abstracts is placed")
if not gates:
    sys.exit(f"{args.layout}: no clock gate {args.gate_master} is placed")
if not clusters:
    sys.exit(f"{args.layout}: no spare cluster {args.spare_prefix}N_ is placed")

header = f"P6 {columns} {rows} 255\n".encode()
subprocess.run(["convert", "ppm:-", args.out], input=header + bytes(pixels), check=True)
print(f"macros {macros} clock gates {gates} spare clusters {len(clusters)}")
