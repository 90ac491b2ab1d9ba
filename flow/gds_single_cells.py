"""Usage: python gds_single_cells.py MERGED_GDS LIBRARY_GDS...

The stream-out (def2stream.py) draws the top with the kit's cells and leaves each partition's cell
empty. A library GDS with a single top cell that the merged GDS holds is a partition, and its
layout is placed here. The partition's own cells, the vias that OpenROAD generates for each
design, get the partition's name in front, because the top and the partitions define vias of one
name with other shapes and KLayout would join them into one cell. The kit's cells stay shared and
the black boxes stay empty. Fails if no partition is found, or if a partition's cell already holds
a layout.
"""
import sys

import klayout.db as db


def draw(target, source):
    for layer in source.layout().layer_indexes():
        target.shapes(target.layout().layer(source.layout().get_info(layer))).insert(source.shapes(layer))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    merged = sys.argv[1]
    layout = db.Layout()
    layout.read(merged)

    # LIBRARIES
    libraries, kit, partitions = [], {}, []
    for path in sys.argv[2:]:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        tops = library.top_cells()
        if len(tops) == 1 and layout.cell(tops[0].name) is not None:
            partitions.append(tops[0])
        else:
            for cell in library.each_cell():
                kit.setdefault(cell.name, cell)
    if not partitions:
        sys.exit(f"gds_single_cells: no partition of the libraries is placed in {merged}")

    # PARTITIONS
    own = 0
    for partition in partitions:
        library = partition.layout()
        if library.dbu != layout.dbu:
            sys.exit(f"gds_single_cells: {partition.name} has a database unit of {library.dbu} um")
        if not layout.cell(partition.name).is_empty():
            sys.exit(f"gds_single_cells: {partition.name} is already drawn in {merged}")
        target_of = {}
        for index in library.each_cell_bottom_up():
            source = library.cell(index)
            target = layout.cell(source.name)
            if source.name in kit:
                if target is None:
                    target = layout.create_cell(source.name)
                    draw(target, kit[source.name])
                target_of[index] = target
                continue
            if index != partition.cell_index():
                if source.is_empty():
                    target_of[index] = target or layout.create_cell(source.name)
                    continue
                target = layout.create_cell(f"{partition.name}_{source.name}")
                own += 1
            draw(target, source)
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = target_of[array.cell_index].cell_index()
                target.insert(array)
            target_of[index] = target

    layout.write(merged)
    names = ", ".join(partition.name for partition in partitions)
    print(f"gds_single_cells: {names} placed in {merged}, with {own} cells of their own renamed")


if __name__ == "__main__":
    main()
