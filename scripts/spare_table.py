#!/usr/bin/env python3
"""Write the spare-cell table of a finished layout (DEF) as reStructuredText."""

import argparse
import re
import sys

CLUSTER_SIZE = 17
KINDS = ("flop", "nand2", "nor2", "inv", "mux2", "a21oi", "o21ai", "xor2", "buf", "tie")
NUMBERS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")
NAME = re.compile(r"^(spare(\d+))_([a-z0-9]+?)_?(\d+)$")


class LayoutError(Exception):
    pass


def statements(path):
    """(line number, words) of each statement, with ';' taken off. END lines stand alone."""
    text = []
    start = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if not text and line.startswith("END"):
                yield number, line.split()
                continue
            if start is None:
                start = number
            text.append(line)
            if line.endswith(";"):
                words = " ".join(text).rstrip(";").split()
                if words:
                    yield start, words
                text = []
                start = None
    if text:
        raise LayoutError(f"line {start}: statement not ended")


def read_layout(path):
    """DEF units, design name, and the spare components as name -> (master, x, y) in um."""
    units = None
    design = None
    spares = {}
    in_components = False
    components_ended = False
    for number, words in statements(path):
        keyword = words[0]
        if keyword == "DESIGN" and len(words) == 2:
            design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                raise LayoutError(f"line {number}: units not understood: {' '.join(words)}")
            units = int(words[3])
        elif keyword == "COMPONENTS":
            in_components = True
        elif keyword == "END" and len(words) == 2 and words[1] == "COMPONENTS":
            if not in_components:
                raise LayoutError(f"line {number}: END COMPONENTS without COMPONENTS")
            in_components = False
            components_ended = True
        elif in_components:
            if keyword != "-" or len(words) < 3:
                raise LayoutError(f"line {number}: component not understood: {' '.join(words[:6])}")
            name = words[1].replace("\\", "")
            if not name.startswith("spare"):
                continue
            if units is None:
                raise LayoutError(f"line {number}: component before UNITS")
            try:
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                if words[at + 3] != ")":
                    raise ValueError
            except (ValueError, IndexError):
                raise LayoutError(f"line {number}: spare cell {name} has no placement") from None
            if not {"PLACED", "FIXED"} & set(words):
                raise LayoutError(f"line {number}: spare cell {name} is not placed")
            spares[name] = (words[2], x / units, y / units)
    if design is None:
        raise LayoutError("no DESIGN statement")
    if not components_ended:
        raise LayoutError("no complete COMPONENTS section")
    if not spares:
        raise LayoutError("no spare cell")
    return design, spares


def clusters_of(spares):
    """cluster number -> list of (name, master, x, y); every cluster complete."""
    clusters = {}
    for name, (master, x, y) in spares.items():
        match = NAME.match(name)
        if not match or match.group(3) not in KINDS:
            raise LayoutError(f"spare cell {name} does not follow spareN_KIND_INDEX")
        clusters.setdefault(int(match.group(2)), []).append((name, master, x, y))
    for number, cells in clusters.items():
        if len(cells) != CLUSTER_SIZE:
            raise LayoutError(f"cluster spare{number} holds {len(cells)} cells, not {CLUSTER_SIZE}")
    return dict(sorted(clusters.items()))


def read_used(path, spares):
    """The cells that a change uses, as name -> (cluster, master, role), in the order of the file."""
    used = {}
    with open(path) as listing:
        lines = listing.read().splitlines()
    if not lines or lines[0].split("\t") != ["cluster", "cell", "master", "role"]:
        raise LayoutError("first line is not cluster, cell, master, role")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            raise LayoutError(f"line {number}: not four fields")
        cluster, name, master, role = fields
        if name not in spares:
            raise LayoutError(f"line {number}: {name} is no spare cell of the layout")
        if spares[name][0] != master or not name.startswith(cluster + "_"):
            raise LayoutError(f"line {number}: {name} is a {spares[name][0]} of its own cluster, "
                              f"not a {master} of {cluster}")
        if name in used:
            raise LayoutError(f"line {number}: {name} listed twice")
        used[name] = (cluster, master, role)
    if not used:
        raise LayoutError("no cell listed")
    return used


def row_count(clusters, per_row):
    if per_row <= 0 or clusters % per_row:
        raise LayoutError(f"{clusters} clusters do not fill rows of {per_row}")
    rows = clusters // per_row
    return NUMBERS[rows] if rows < len(NUMBERS) else str(rows)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_page(design, clusters, rows, layout, out, used=None, used_path=None, target="spare-table"):
    first = next(iter(clusters.values()))
    contents = {}
    for _name, master, _x, _y in first:
        contents[master] = contents.get(master, 0) + 1
    places = []
    cells = []
    for number, members in clusters.items():
        xs = [x for _name, _master, x, _y in members]
        ys = [y for _name, _master, _x, y in members]
        places.append([f"spare{number}", f"{(min(xs) + max(xs)) / 2:.1f}", f"{(min(ys) + max(ys)) / 2:.1f}",
                       f"{max(xs) - min(xs):.1f}", f"{max(ys) - min(ys):.1f}"])
        members = sorted(members, key=lambda member: (KINDS.index(NAME.match(member[0]).group(3)), member[0]))
        cells += [[name, master, f"{x:.2f}", f"{y:.2f}"] for name, master, x, y in members]
        if used:
            in_use = sum(1 for name, _master, _x, _y in members if name in used)
            places[-1].append(str(in_use) if in_use else "")
            for row in cells[-len(members):]:
                row.append("yes" if row[0] in used else "")
    title = f"Spare cells of {design}"
    if used:
        source = f"{layout} and {used_path}"
        state = (f"A change in the metal layers alone uses {len(used)} of them, in "
                 f"{len({cluster for cluster, _master, _role in used.values()})} clusters (Cells in use). Every "
                 "input of an unused cell is tied to one of its cluster's four tie cells and every output is open. "
                 "The unused spare flip-flops are on no clock net and no scan chain, and they are held in reset.")
    else:
        source = layout
        state = ("Every input of a cluster is tied to one of its own four tie cells and every output is open, so a "
                 "functional change can be made in the metal layers alone. The spare flip-flops are on no clock net "
                 "and no scan chain, and they are held in reset.")
    lines = [
        f".. Generated by scripts/spare_table.py (make {target}) from {source}; edit the script, not this page.",
        "",
        title,
        "=" * len(title),
        "",
        f"The block holds {len(clusters)} clusters of spare cells, {len(cells)} cells in all, in {rows} staggered rows "
        f"along the logic band between the macro rows. {state}",
        "",
        "Contents of a cluster",
        "---------------------",
        "",
    ]
    lines += table(["cell", "count"], [[master, count] for master, count in sorted(contents.items())])
    lines += [
        "",
        "Clusters",
        "--------",
        "",
        "Positions are in um from the block's lower-left corner. A cluster's place is the centre of its cells' "
        "origins, and its width and height are the spread of those origins.",
        "",
    ]
    lines += table(["cluster", "x", "y", "width", "height"] + (["in use"] if used else []), places)
    if used:
        lines += [
            "",
            "Cells in use",
            "------------",
            "",
            "Each cell in use is listed with what it does in the change.",
            "",
        ]
        lines += table(["instance", "cluster", "cell", "role"],
                       [[name, cluster, master, role] for name, (cluster, master, role) in used.items()])
    lines += [
        "",
        "Cells",
        "-----",
        "",
        "Each cell is given by its origin, the lower-left corner of its outline.",
        "",
    ]
    lines += table(["instance", "cell", "x", "y"] + (["in use"] if used else []), cells)
    with open(out, "w") as page:
        page.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="finished DEF")
    parser.add_argument("--out", required=True, help="reStructuredText page to write")
    parser.add_argument("--used", help="spare cells that a change uses: cluster, cell, master and role a line")
    parser.add_argument("--target", default="spare-table", help="make target named on the page")
    parser.add_argument("--clusters-per-row", type=int, required=True, help="the level's spare_clusters_per_row")
    args = parser.parse_args()
    try:
        design, spares = read_layout(args.layout)
        clusters = clusters_of(spares)
        rows = row_count(len(clusters), args.clusters_per_row)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {args.layout}: {error}")
        return 1
    try:
        used = read_used(args.used, spares) if args.used else None
    except (LayoutError, OSError) as error:
        print(f"FAIL: {args.used}: {error}")
        return 1
    write_page(design, clusters, rows, args.layout, args.out, used, args.used, args.target)
    in_use = f", {len(used)} in use" if used else ""
    print(f"PASS: {len(clusters)} clusters, {len(spares)} spare cells{in_use} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
