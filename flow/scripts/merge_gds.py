# GDS merge of a level with hardened partitions, run by KLayout (klayout -zz -r)
#
# Settings come as -rd values: tech_file, design_name, in_def, in_files, out_file.

import sys

import pya


def load_options(tech_file):
    tech = pya.Technology()
    tech.load(tech_file)
    return tech.load_layout_options


def stream_cell_names(path):
    layout = pya.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def merge(tech_file, design_name, in_def, in_files, out_file):
    layout = pya.Layout()
    layout.read(in_def, load_options(tech_file))
    top = layout.cell(design_name)

    # Cells of the LEF views are empty frames for the streams to fill
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()

    # The DEF's own vias take a level prefix where a stream has a cell of the same
    # name. Both levels' routers name their generated vias alike (VIA45_1_2_58_58)
    # with other enclosures, and a shared cell would draw the union of both into
    # the partitions.
    stream_names = set()
    for path in in_files:
        stream_names |= stream_cell_names(path)
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_") and cell.name in stream_names:
            cell.name = design_name + "_" + cell.name
            renamed += 1
    print(f"merge_gds: {renamed} vias of {design_name} renamed")

    # Each stream replaces the frames it draws. A cell that several streams hold,
    # such as a standard cell inside a partition, is then drawn once.
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in in_files:
        print(f"merge_gds: {path}")
        layout.read(path, options)

    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(design_name).copy_tree(top)

    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram"):
            print(f"merge_gds: error: {cell.name} has no layout")
            errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"merge_gds: error: {cell.name} is not placed")
            errors += 1

    output.write(out_file)
    return errors


sys.exit(merge(tech_file, design_name, in_def, in_files.split(), out_file))  # noqa: F821
