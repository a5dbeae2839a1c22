#!/usr/bin/env python3
"""Write the pin table of a block's abstract (LEF) as reStructuredText, signal pins by edge and supply straps."""

import argparse
import sys

EDGES = ("north", "south", "east", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
# statements of a pin or macro that carry nothing the table needs
SKIPPED = ("ANTENNA", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY",
           "SHAPE")


class LefError(Exception):
    pass


def statements(path):
    """(line number, words) of each statement, with ';' taken off."""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words:
                yield number, words


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"line {line}: '{word}' is no number") from None


def read_port(items, line, pin):
    shapes = []
    layer = None
    for line, words in items:
        keyword = words[0]
        if keyword == "END":
            return shapes
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) != 4 or layer is None:
                raise LefError(f"line {line}: pin {pin}: cannot read the shape '{' '.join(words)}'")
            x1, y1, x2, y2 = (number(value, line) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "CLASS":
            continue
        else:
            raise LefError(f"line {line}: pin {pin}: cannot read '{keyword}' in a port")
    raise LefError(f"pin {pin}: a port from line {line} never ends")


def read_pin(items, line, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "line": line}
    for line, words in items:
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                raise LefError(f"line {line}: pin {name} ends as '{' '.join(words)}'")
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            pin["shapes"].extend(read_port(items, line, name))
        elif not keyword.startswith(SKIPPED):
            raise LefError(f"line {line}: pin {name}: cannot read '{keyword}'")
    raise LefError(f"pin {name} from line {line} never ends")


def skip_block(items, line, name):
    for _, words in items:
        if words[0] == "END" and len(words) == 1:
            return
    raise LefError(f"the {name} block from line {line} never ends")


def read_macro(path):
    items = statements(path)
    macro = None
    for line, words in items:
        if words[0] == "MACRO":
            if macro is not None:
                raise LefError(f"line {line}: a second macro, {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": []}
            for line, words in items:
                keyword = words[0]
                if keyword == "END":
                    if words[1:] != [macro["name"]]:
                        raise LefError(f"line {line}: the macro ends as '{' '.join(words)}'")
                    break
                if keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise LefError(f"line {line}: cannot read the size")
                    macro["size"] = (number(words[1], line), number(words[3], line))
                elif keyword == "ORIGIN":
                    macro["origin"] = (number(words[1], line), number(words[2], line))
                elif keyword == "PIN":
                    macro["pins"].append(read_pin(items, line, words[1]))
                elif keyword == "OBS":
                    skip_block(items, line, "OBS")
                elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                    raise LefError(f"line {line}: cannot read '{keyword}' in the macro")
            else:
                raise LefError(f"macro {macro['name']} never ends")
    if macro is None:
        raise LefError("no macro")
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no size")
    return macro


def edge_of(pin, width, height):
    """The one edge that every shape of the pin touches."""
    if not pin["shapes"]:
        raise LefError(f"line {pin['line']}: pin {pin['name']} has no shape")
    edges = set()
    for _, x1, y1, x2, y2 in pin["shapes"]:
        touched = {edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                               ("north", y2 >= height)) if touches}
        if len(touched) != 1:
            where = ", ".join(sorted(touched)) or "no edge"
            raise LefError(f"line {pin['line']}: pin {pin['name']} has a shape on {where}")
        edges |= touched
    if len(edges) != 1:
        raise LefError(f"line {pin['line']}: pin {pin['name']} lies on {', '.join(sorted(edges))}")
    return edges.pop()


def signal_rows(macro):
    width, height = macro["size"]
    rows = {edge: [] for edge in EDGES}
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in DIRECTIONS:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has no direction")
        if len(pin["shapes"]) > 1:
            raise LefError(f"line {pin['line']}: pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        edge = edge_of(pin, width, height)
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        rows[edge].append({
            "pin": pin["name"],
            "direction": DIRECTIONS[pin["direction"]],
            "layer": layer,
            "x": (x1 + x2) / 2,
            "y": (y1 + y2) / 2,
            "size": f"{x2 - x1:.2f} x {y2 - y1:.2f}",
        })
    for edge, pins in rows.items():
        along = "x" if edge in ("north", "south") else "y"
        pins.sort(key=lambda row: (row[along], row["pin"]))
    return rows


def straps(macro):
    """Each supply pin's straps: one layer, one width, one pitch, and the span that every strap covers."""
    found = []
    for pin in macro["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        if not shapes:
            raise LefError(f"line {pin['line']}: supply pin {pin['name']} has no shape")
        layers = {shape[0] for shape in shapes}
        widths = {round(x2 - x1, 3) for _, x1, _, x2, _ in shapes}
        if len(layers) != 1 or len(widths) != 1:
            raise LefError(f"supply pin {pin['name']}: straps on {sorted(layers)} with widths {sorted(widths)}")
        centres = sorted(round((x1 + x2) / 2, 3) for _, x1, _, x2, _ in shapes)
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            raise LefError(f"supply pin {pin['name']}: straps at more than one pitch {sorted(pitches)}")
        found.append({
            "pin": pin["name"],
            "use": pin["use"].lower(),
            "layer": layers.pop(),
            "count": len(centres),
            "first": centres[0],
            "last": centres[-1],
            "pitch": pitches.pop() if pitches else 0.0,
            "width": widths.pop(),
            "bottom": max(y1 for _, _, y1, _, _ in shapes),
            "top": min(y2 for _, _, _, _, y2 in shapes),
        })
    if not found:
        raise LefError("no supply pin")
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def page(macro, rows, supplies, source, target):
    width, height = macro["size"]
    count = sum(len(pins) for pins in rows.values())
    lines = [
        f"Pins of {macro['name']}",
        "=" * len(f"Pins of {macro['name']}"),
        "",
        f"This page is generated by ``scripts/pin_table.py`` from the abstract ``{source}`` (``make {target}``).",
        "Changes belong in the layout or the script, not here.",
        "",
        f"The block measures {width:,.2f} x {height:,.2f} um and has {count} signal pins. Positions are the centre "
        "of each pin shape in um from the block's lower-left corner, and the size is its width by its height.",
        "",
    ]
    for edge in EDGES:
        pins = rows[edge]
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), ""]
        if not pins:
            lines += ["No pin lies on this edge.", ""]
            continue
        body = [(f"``{row['pin']}``", row["direction"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                 row["size"]) for row in pins]
        lines += table(("pin", "direction", "layer", "x", "y", "size"), body) + [""]
    lines += [
        "Supply straps",
        "-------------",
        "",
        "The supply pins are upright straps that span the block. Every strap of a net has the same width and lies "
        "on one pitch from the first centre to the last, and every strap covers the span from bottom to top.",
        "",
    ]
    body = [(f"``{strap['pin']}``", strap["use"], strap["layer"], strap["count"], f"{strap['first']:.3f}",
             f"{strap['last']:.3f}", f"{strap['pitch']:.3f}", f"{strap['width']:.3f}", f"{strap['bottom']:.3f}",
             f"{strap['top']:.3f}") for strap in supplies]
    lines += table(("pin", "use", "layer", "straps", "first x", "last x", "pitch", "width", "bottom y", "top y"),
                   body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="the abstract's name on the page, the --lef path if not given")
    parser.add_argument("--target", default="pin-table", help="make target named on the page")
    args = parser.parse_args()

    try:
        macro = read_macro(args.lef)
        rows = signal_rows(macro)
        supplies = straps(macro)
    except (LefError, OSError, IndexError) as error:
        sys.exit(f"FAIL: {args.lef}: {error}")
    text = page(macro, rows, supplies, args.source or args.lef, args.target)
    with open(args.out, "w") as out:
        out.write(text)
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    print(f"pins: {counts}; supply pins: {', '.join(strap['pin'] for strap in supplies)}")


if __name__ == "__main__":
    main()
