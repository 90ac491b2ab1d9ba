"""Usage: python gds_single_cells.py MERGED_GDS LIBRARY_GDS...

The flow's merge (def2stream.py) reads the kit's cell libraries and each partition's GDS into one
layout, and KLayout adds the shapes of cells of the same name together: every standard cell of
the top's GDS held its shapes three times, and signoff found the partitions not drawn as in their
own GDS. Each cell that one of the libraries (the kit's cells, then the partitions' GDS) defines
is drawn again, once, from the first that does, and the merged GDS is rewritten. Fails if no such
cell is found.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    merged = sys.argv[1]
    layout = db.Layout()
    layout.read(merged)
    done = set()
    for path in sys.argv[2:]:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name in done:
                continue
            done.add(source.name)
            target.clear_shapes()
            for layer in library.layer_indexes():
                target.shapes(layout.layer(library.get_info(layer))).insert(source.shapes(layer))
    cells = len(done)
    if cells == 0:
        sys.exit(f"gds_single_cells: no cell of the libraries in {merged}")
    layout.write(merged)
    print(f"gds_single_cells: {cells} library cells of {merged} redrawn from their libraries")


if __name__ == "__main__":
    main()
