# Merge hardened blocks into a streamed level
#
# Usage: gds_merge.py LEVEL_GDS OUT_GDS BLOCK_GDS...
#
# KLayout adds the shapes of a cell that two read files both define, so reading a block's GDS next to the kit's
# cell GDS drew every standard cell twice. Each block's own cell is read here into the level's empty cell of the same
# name, and every other cell that both layouts define alike is taken from the level once.
import sys

import klayout.db as db

level_gds, out_gds = sys.argv[1:3]
block_files = sys.argv[3:]

print(f"gds_merge: reading {level_gds}")
level = db.Layout()
level.read(level_gds)
top = level.top_cell()


# Count a cell's shapes on each layer
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


errors = 0
for block_file in block_files:
    block = db.Layout()
    block.read(block_file)
    block_top = block.top_cell()
    name = block_top.name
    print(f"gds_merge: {name} from {block_file}")

    # Find the empty cell that the level placed
    target = level.cell(name)
    if target is None:
        print(f"gds_merge: ERROR the level has no cell {name}")
        errors += 1
        continue
    if not target.is_empty():
        print(f"gds_merge: ERROR the level's cell {name} already has content")
        errors += 1
        continue

    # Map each cell of the block to the level's cell of the same name when both are drawn alike
    # A cell of the same name but another drawing (a via array of pdngen's with other enclosures) is copied under the
    # block's name as a suffix.
    mapping = db.CellMapping()
    mapping.map(block_top.cell_index(), target.cell_index())
    copied = [target.cell_index()]
    shared = 0
    renamed = 0
    for cell_index in block_top.called_cells():
        cell = block.cell(cell_index)
        other = level.cell(cell.name)
        if other is not None and shape_counts(block, cell) == shape_counts(level, other) \
                and (cell.is_empty() or cell.bbox() == other.bbox()):
            mapping.map(cell_index, other.cell_index())
            shared += 1
            continue
        new_name = cell.name
        if other is not None:
            new_name = f"{cell.name}_{name}"
            renamed += 1
            print(f"gds_merge: {cell.name} is drawn differently in {block_file}, copied as {new_name}")
        if level.cell(new_name) is not None:
            print(f"gds_merge: ERROR the level already has a cell {new_name}")
            errors += 1
            continue
        new_cell = level.create_cell(new_name)
        mapping.map(cell_index, new_cell.cell_index())
        copied.append(new_cell.cell_index())

    # Copy the shapes and instances of the block's own cells
    sources = {level_index: block_index for block_index, level_index in mapping.table().items()}
    for level_index in copied:
        source = block.cell(sources[level_index])
        destination = level.cell(level_index)
        for layer_index in block.layer_indexes():
            info = block.get_info(layer_index)
            destination.shapes(level.layer(info)).insert(source.shapes(layer_index))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping.cell_mapping(array.cell_index)
            destination.insert(array)
    new_cells = copied[1:]
    print(f"gds_merge: {name}: {shared} cells shared with the level, {len(new_cells)} added, {renamed} of them renamed")

if errors:
    print(f"gds_merge: FAIL, {errors} errors")
    sys.exit(1)
level.write(out_gds)
print(f"gds_merge: wrote {out_gds}")
