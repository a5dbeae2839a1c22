import argparse
import csv
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=int, default=2)
parser.add_argument("--edges", help="bands along the macros' pin edges: name, x0, y0, x1, y1 in um")
args = parser.parse_args()

tiles = []
with open(args.csv) as file:
    reader = csv.reader(file)
    header = next(reader)
    if header[:4] != ["x0", "y0", "x1", "y1"]:
        sys.exit(f"{args.csv}: unexpected header {header}")
    for row in reader:
        if len(row) != 5:
            sys.exit(f"{args.csv}: unparsed line {row}")
        tiles.append([float(value) for value in row])
if not tiles:
    sys.exit(f"{args.csv}: no tiles")

size = tiles[0][2] - tiles[0][0]
columns = round(max(tile[2] for tile in tiles) / size)
rows = round(max(tile[3] for tile in tiles) / size)
usage = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in tiles:
    usage[rows - 1 - round(y0 / size)][round(x0 / size)] = value


# blue at no use, through green and yellow, to red at full use
def colour(percent):
    stops = [(0, (20, 30, 120)), (40, (30, 160, 80)), (70, (240, 220, 40)), (100, (220, 30, 30))]
    percent = min(max(percent, 0.0), 100.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            part = (percent - low) / (high - low)
            return bytes(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


pixels = bytearray()
for line in usage:
    row = b"".join(colour(value) * args.scale for value in line)
    pixels += row * args.scale
header = f"P6 {columns * args.scale} {rows * args.scale} 255\n".encode()
subprocess.run(["convert", "ppm:-", args.out], input=header + bytes(pixels), check=True)
print(f"{len(tiles)} tiles of {size} um, highest use {max(tile[4] for tile in tiles):.1f}%")

# use of the tiles whose centres lie in each band along a macro's pin edge
if args.edges:
    with open(args.edges) as file:
        for line in file:
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"{args.edges}: unparsed line {line.strip()}")
            name = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            inside = [tile[4] for tile in tiles
                      if x0 <= (tile[0] + tile[2]) / 2 <= x1 and y0 <= (tile[1] + tile[3]) / 2 <= y1]
            if not inside:
                sys.exit(f"{args.edges}: no tile in the band of {name}")
            inside.sort()
            print(f"{name}: {len(inside)} tiles, mean {sum(inside) / len(inside):.1f}%, "
                  f"90th percentile {inside[int(0.9 * (len(inside) - 1))]:.1f}%, highest {inside[-1]:.1f}%")
