#!/usr/bin/env python3
# GDS of the top from its DEF, the routed slice's GDS, the SRAM GDS and the kit's cells.
# Runs in the Python that has the klayout module ($PYTHON_EXE).
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with absolute LEF paths")
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
layout = db.Layout()
layout.read(arguments.def_file, technology.load_layout_options)
top = layout.cell(arguments.design)

# Every cell that the DEF placed is a placeholder to be filled from the GDS files. The vias that
# KLayout made from the LEF stay.
placeholders = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placeholders.add(cell.name)
filled = {}


def signature(source, cell):
    items = []
    for index in source.layer_indexes():
        info = source.get_info(index)
        items += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    items += [f"{source.cell(instance.cell_index).name} {instance.trans} {instance.size()}"
              for instance in cell.each_inst()]
    return sorted(items)


def copy_content(source, cell, target, mapping):
    for index in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        target.insert(array)


# The kit's SRAM files share subcell names whose layouts differ between them, so a cell that is
# already filled is shared only where its content is the same, and is otherwise copied under a
# new name. Merging by name alone would pile two layouts into one cell.
for path in arguments.gds:
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path}: database unit {source.dbu} differs from the DEF's {layout.dbu}")
    mapping = {}
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and cell.name in placeholders and cell.name not in filled:
            copy_content(source, cell, existing, mapping)
            filled[cell.name] = signature(source, cell)
            mapping[index] = existing.cell_index()
        elif existing is not None and (cell.name in filled or cell.name.startswith("VIA_")) \
                and filled.get(cell.name) == signature(source, cell):
            mapping[index] = existing.cell_index()
        else:
            target = layout.create_cell(layout.unique_cell_name(cell.name) if existing is not None else cell.name)
            copy_content(source, cell, target, mapping)
            mapping[index] = target.cell_index()
            if existing is None:
                filled[cell.name] = signature(source, cell)
    print(f"{path}: {len(mapping)} cells")

# Only what the top reaches goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.design).copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
missing = sorted(name for name in placeholders if name not in filled)
for name in missing:
    if not (allowed and allowed.match(name)):
        print(f"ERROR: no GDS holds {name}")
        errors += 1
if len(result.top_cells()) != 1:
    print(f"ERROR: {len(result.top_cells())} top cells")
    errors += 1
if errors:
    sys.exit(f"{errors} errors, nothing written")

result.write(arguments.out)
print(f"{arguments.out}: {result.cells()} cells")
