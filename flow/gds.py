"""Streams the final DEF to GDS with the kit's cell and SRAM layouts.

Usage: gds.py DEF VIEWS TOP OUT, where VIEWS lists the LEF, GDS and layer map files as the finish stage wrote them.
"""

import sys

import klayout.db as db


def main(def_path, views_path, top, out_path):
    lefs, gds_files, layer_map = [], [], None
    with open(views_path) as views:
        for line in views:
            kind, path = line.split(maxsplit=1)
            path = path.strip()
            if kind == "lef":
                lefs.append(path)
            elif kind == "gds":
                gds_files.append(path)
            elif kind == "map":
                layer_map = path

    # Wires, vias and pins by the kit's map: pin shapes on datatype 2 and their labels on 25.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = layer_map
    config.read_lef_with_def = False
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_via_geometry = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(def_path, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: {def_path} holds no cell {top}")

    # The cells hold only their LEF abstracts so far: empty them and take their layouts from the kit.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA") and "_VIA" not in cell.name:
            abstracts.add(cell.name)
            cell.clear()
    for path in gds_files:
        layout.read(path)

    empty = sorted(name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, first {empty[0]}")

    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(top).copy_tree(top_cell)
    stream.write(out_path)
    print(f"gds: {out_path}, {len(abstracts)} cells from the kit")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
