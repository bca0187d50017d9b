"""Merged layout of the top and its partitions: merge_gds.py OUT TOP=TOP.gds PARTITION=PARTITION.gds ..."""
import re
import sys

import klayout.db as db

# The counter memories ship no layout.
EMPTY_ALLOWED = re.compile(r"fake")


def signature(cell):
    """Distinct shapes by layer, distinct placements, and the number of shapes"""
    layout = cell.layout()
    shapes = {}
    count = 0
    for index in layout.layer_indexes():
        found = {str(shape) for shape in cell.shapes(index).each()}
        count += cell.shapes(index).size()
        if found:
            shapes[str(layout.get_info(index))] = found
    placements = {f"{inst.cell.name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                  for inst in cell.each_inst()}
    return shapes, placements, count


def same(first, second):
    return first[0] == second[0] and first[1] == second[1]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_gds.py OUT TOP=TOP.gds PARTITION=PARTITION.gds ...")
    output = sys.argv[1]
    named = [arg.split("=", 1) for arg in sys.argv[2:]]
    top_name = named[0][0]
    # Partitions first, so that their cells win
    sources = named[1:] + named[:1]
    errors = []

    # Cells that several sources hold must agree
    first = {}
    repeated = 0
    for name, path in sources:
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            errors.append(f"{path}: top cells {tops}, expected {name}")
        for cell in layout.each_cell():
            sig = signature(cell)
            if cell.name not in first:
                first[cell.name] = (path, sig)
            elif not same(first[cell.name][1], sig):
                errors.append(f"{cell.name} in {path} differs from the one in {first[cell.name][0]}")
            else:
                repeated += sig[2] - first[cell.name][1][2]
        del layout
    if errors:
        print("\n".join(f"ERROR {error}" for error in errors))
        return 1

    # Merge
    # The top's own stream holds its partitions already, but it read every standard cell
    # that it shares with a partition from the kit and again from that partition, and
    # KLayout adds the second copy's shapes to the first. Each cell is taken here from the
    # first file that has it, and a later file's copy is skipped.
    merged = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name, path in sources:
        merged.read(path, options)

    # Checks
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [top_name]:
        errors.append(f"top cells {tops}, expected {top_name}")
    for cell in merged.each_cell():
        sig = signature(cell)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            errors.append(f"cell {cell.name} is empty")
        if not same(sig, first[cell.name][1]) or sig[2] != first[cell.name][1][2]:
            errors.append(f"cell {cell.name} differs from the one in {first[cell.name][0]}")
    top = merged.cell(top_name)
    for name, path in named[1:]:
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == name)
        print(f"{name}: placed {placed} times, from {path}")
        if not placed:
            errors.append(f"{name} is not placed in {top_name}")
    if errors:
        print("\n".join(f"ERROR {error}" for error in errors))
        return 1

    merged.write(output)
    cells = sum(1 for cell in merged.each_cell())
    print(f"{output}: {cells} cells, {top_name} {top.dbbox()}")
    print(f"repeated shapes of later copies left out: {repeated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
