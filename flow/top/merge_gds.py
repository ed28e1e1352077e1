"""Streams the top's GDS: its DEF with the kit's layer map, each standard cell from the kit's GDS, and the partition's
cell from the partition's own GDS, drawn exactly as there.

    merge_gds.py TECH_LYT DEF DESIGN PART_CELL PART_GDS OUT_GDS ALLOW_EMPTY KIT_GDS...

The flow's stock merge reads every GDS into one layout, and KLayout adds a cell's shapes to a cell of the same name.
The partition's GDS carries its own via cells, some named as the top's but drawn otherwise (VIA_VIA45_1_2_58_58 is
184 nm tall in the partition's GDS and came out 384 nm tall in the merged one), and its own copy of each standard
cell, so the stock merge drew the union of both vias in both levels and every standard cell twice; the sign-off's lvs
found the partition's cell not drawn as in its own GDS. Here the top's via cells are renamed apart first, and the
partition's standard cells, which the kit's GDS already gives, are read empty.
"""

import re
import sys

import klayout.db as db


def main():
    tech_file, def_file, design, part_cell, part_gds, out_gds, allow_empty = sys.argv[1:8]
    kit_gds = sys.argv[8:]
    technology = db.Technology()
    technology.load(tech_file)
    layout = db.Layout()
    layout.read(def_file, technology.load_layout_options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"merge_gds: no cell {design} in {def_file}")

    # the top's own via cells get the design's name in front; every other cell but fill is filled from a GDS below
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.endswith("_DEF_FILL"):
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{design}_{cell.name}"
        else:
            cell.clear()
    for path in kit_gds:
        layout.read(path)

    if part_gds:
        if layout.cell(part_cell) is None:
            sys.exit(f"merge_gds: the DEF places no {part_cell}")
        part = db.Layout()
        part.read(part_gds)
        if part.cell(part_cell) is None:
            sys.exit(f"merge_gds: no cell {part_cell} in {part_gds}")
        emptied = 0
        for cell in part.each_cell():
            if cell.name == part_cell:
                continue
            if cell.name.startswith(f"{design}_"):
                sys.exit(f"merge_gds: the partition's cell {cell.name} takes the top's prefix")
            existing = layout.cell(cell.name)
            if existing is not None:
                if existing.is_empty() and not cell.is_empty():
                    sys.exit(f"merge_gds: {cell.name} is drawn in the partition's GDS but not in the kit's")
                cell.clear()
                emptied += 1
        scratch = out_gds + ".part.gds"
        part.write(scratch)
        layout.read(scratch)
        print(f"merge_gds: {part_cell} from {part_gds}, {emptied} kit cells taken from the kit's GDS")

    # the top's tree alone, with no cell left empty but those allowed
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    pattern = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not (pattern and pattern.match(cell.name)):
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"merge_gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors")
    result.write(out_gds)
    print(f"merge_gds: wrote {out_gds}")


if __name__ == "__main__":
    main()
