# ==============================================================================
# def_to_gds.py : stream a routed DEF with the kit's cell layouts
# ==============================================================================
#
#   $PYTHON_EXE scripts/def_to_gds.py --def D.def --top TOP --lyt KIT.lyt
#       --lef TECH.lef --lef CELLS.lef ... --gds CELLS.gds ...
#       --black-boxes REGEX --out TOP.gds
#
# The kit's layer map and pin datatype (251) come from its .lyt; the LEF
# paths are given here in full, since the .lyt's own count from the DEF's
# folder and lose the vias silently when they miss. Every cell must find its
# layout in the GDS files, except those that the black-box pattern names.

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-boxes", default="")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Read the DEF with the kit's layer map
# ------------------------------------------------------------------------------
def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


# ------------------------------------------------------------------------------
# Replace the LEF views of the cells by their layouts
# ------------------------------------------------------------------------------
def merge(layout, arguments):
    top_index = layout.cell(arguments.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    for gds in arguments.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))
    return merged


# ------------------------------------------------------------------------------
# Checks: every cell drawn but the black boxes, no orphans
# ------------------------------------------------------------------------------
def check(merged, arguments):
    black_box = re.compile(arguments.black_boxes) if arguments.black_boxes else None
    faults = []
    black_boxes = []

    for cell in merged.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                black_boxes.append(cell.name)
            else:
                faults.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")

    for name in sorted(black_boxes):
        print(f"gds: {name} stays empty, a black box")
    for fault in faults:
        print(f"gds: FAULT {fault}")
    return faults


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    merged = merge(layout, arguments)

    faults = check(merged, arguments)
    if faults:
        print(f"gds: {len(faults)} faults, no GDS written")
        return 1

    merged.write(arguments.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: {arguments.out} written, {cells} cells, unit {merged.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
