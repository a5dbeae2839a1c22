#!/usr/bin/env python3
"""Write the floorplan table of a DEF: die, core, macros and pins, the reference that the floorplan check holds."""

import argparse
import hashlib
import sys
from decimal import Decimal

# a shape corner relative to its pin's place, turned by each DEF orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def statements(path):
    """(line number, words) of each statement of the DEF, with ';' taken off."""
    words = []
    start = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words = []
                    start = None
                    continue
                words.append(word)
                # END of a section carries no ';'
                if len(words) == 2 and words[0] == "END":
                    yield start, words
                    words = []
                    start = None
    if words:
        raise DefError(f"line {start}: the file ends inside '{' '.join(words[:6])}'")


def integer(word, line):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"line {line}: '{word}' is no integer") from None


def points(words, line):
    """The (x, y) pairs in parentheses among the words."""
    found = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise DefError(f"line {line}: a point is cut short")
            found.append((integer(words[index + 1], line), integer(words[index + 2], line)))
            index += 4
        else:
            index += 1
    return found


def read_component(words, line, masters):
    name, master = words[1], words[2]
    if master not in masters:
        return None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                raise DefError(f"line {line}: macro {name} has no readable place")
            x = integer(words[index + 2], line)
            y = integer(words[index + 3], line)
            orientation = words[index + 5]
            if orientation not in TURNS:
                raise DefError(f"line {line}: macro {name} has the orientation '{orientation}'")
            return name, master, x, y, orientation
    raise DefError(f"line {line}: macro {name} is not placed")


def read_pin(words, line):
    """The pin's direction and its ports, each a list of shapes and a place."""
    name = words[1]
    direction = None
    ports = []
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                direction = words[index + 2]
            elif keyword == "PORT" or port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "place": None}
                ports.append(port)
            if keyword == "LAYER":
                layer = words[index + 2]
                rest = words[index + 3:]
                # MASK and SPACING or DESIGNRULEWIDTH come before the corners
                skip = 0
                while skip < len(rest) and rest[skip] != "(":
                    skip += 1
                corners = points(rest[skip:skip + 8], line)
                if len(corners) != 2:
                    raise DefError(f"line {line}: pin {name}: the shape on {layer} is not a box")
                port["shapes"].append((layer, corners))
                index += 3 + skip + 8
                continue
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = points(words[index + 2:index + 6], line)
                if len(place) != 1 or index + 6 >= len(words) or words[index + 6] not in TURNS:
                    raise DefError(f"line {line}: pin {name} has no readable place")
                port["place"] = (place[0], words[index + 6])
                index += 7
                continue
            if keyword in ("POLYGON", "VIA"):
                raise DefError(f"line {line}: pin {name} has a {keyword} shape, which the table cannot hold")
            index += 2
            continue
        index += 1
    if direction is None:
        raise DefError(f"line {line}: pin {name} has no direction")
    if not ports:
        raise DefError(f"line {line}: pin {name} has no shape")
    rows = []
    for port in ports:
        if port["place"] is None:
            raise DefError(f"line {line}: pin {name} is not placed")
        if not port["shapes"]:
            raise DefError(f"line {line}: pin {name} has a port without a shape")
        (x, y), orientation = port["place"]
        turn = TURNS[orientation]
        for layer, corners in port["shapes"]:
            turned = [turn(*corner) for corner in corners]
            xs = [x + corner[0] for corner in turned]
            ys = [y + corner[1] for corner in turned]
            rows.append((name, direction, layer, min(xs), min(ys), max(xs), max(ys), x, y, orientation))
    return rows


def read_def(path, masters):
    units = None
    die = None
    rows = []
    macros = []
    pins = []
    section = None
    declared = {}
    counted = {"COMPONENTS": 0, "PINS": 0}
    ended = set()
    for line, words in statements(path):
        keyword = words[0]
        if section is None:
            if keyword == "UNITS":
                units = integer(words[-1], line)
            elif keyword == "DIEAREA":
                corners = points(words[1:], line)
                if len(corners) != 2:
                    raise DefError(f"line {line}: the die area is not a box")
                die = corners
            elif keyword == "ROW":
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise DefError(f"line {line}: cannot read the row '{' '.join(words[:6])}'")
                x, y = integer(words[3], line), integer(words[4], line)
                across, up = integer(words[7], line), integer(words[9], line)
                step_x, step_y = integer(words[11], line), integer(words[12], line)
                rows.append((x, y, across, up, step_x, step_y))
            elif keyword in counted:
                section = keyword
                declared[keyword] = integer(words[1], line)
            continue
        if keyword == "END":
            if len(words) < 2 or words[1] != section:
                raise DefError(f"line {line}: {section} ends by '{' '.join(words)}'")
            ended.add(section)
            section = None
            if ended == set(counted):
                break
            continue
        if keyword != "-" or len(words) < 2:
            raise DefError(f"line {line}: cannot read '{' '.join(words[:6])}' in {section}")
        counted[section] += 1
        if section == "COMPONENTS":
            macro = read_component(words, line, masters)
            if macro:
                macros.append(macro)
        else:
            pins.extend(read_pin(words, line))

    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError("no DIEAREA")
    for name in counted:
        if name not in ended:
            raise DefError(f"no END {name}")
        if counted[name] != declared[name]:
            raise DefError(f"{name} declares {declared[name]} and holds {counted[name]}")
    if not macros:
        raise DefError(f"no instance of {', '.join(sorted(masters))}")
    return units, die, rows, macros, pins


def row_extent(rows):
    """The box that the rows cover; a row's height is taken as the pitch of the row origins."""
    if not rows:
        return None
    heights = sorted({y for _, y, _, _, _, _ in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not pitches:
        return None
    height = min(pitches)
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        if up != 1 or across < 2:
            raise DefError("a row that is not horizontal, whose height the DEF does not give")
        boxes.append((x, y, x + across * step_x, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--macro-master", action="append", required=True, help="master of a macro (repeatable)")
    parser.add_argument("--source", required=True, help="release, commit and level of the DEF, for the first line")
    parser.add_argument("--target", default="make floorplan-record", help="command that writes the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, rows, macros, pins = read_def(args.layout, set(args.macro_master))
        core = row_extent(rows)
    except (DefError, OSError) as error:
        print(f"FAIL: {args.layout}: {error}", file=sys.stderr)
        return 1

    def um(value):
        return format(Decimal(value) / units, "f")

    digest = hashlib.sha256()
    with open(args.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)

    lines = [f"# generated by scripts/floorplan_record.py ({args.target}) from {args.source},"
             f" sha256 {digest.hexdigest()[:16]}; do not edit"]
    (die_xl, die_yl), (die_xh, die_yh) = die
    lines.append("\t".join(["die", um(min(die_xl, die_xh)), um(min(die_yl, die_yh)),
                            um(max(die_xl, die_xh)), um(max(die_yl, die_yh))]))
    if core:
        lines.append("\t".join(["core"] + [um(value) for value in core]))
    for name, master, x, y, orientation in sorted(macros):
        lines.append("\t".join(["macro", name, master, um(x), um(y), orientation]))
    for name, direction, layer, xl, yl, xh, yh, x, y, orientation in sorted(pins):
        lines.append("\t".join(["pin", name, direction, layer, um(xl), um(yl), um(xh), um(yh),
                                um(x), um(y), orientation]))
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"{args.out}: die, {'core, ' if core else ''}{len(macros)} macros, "
          f"{len({pin[0] for pin in pins})} pins in {len(pins)} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
