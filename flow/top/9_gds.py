# ==============================================================================
# 9_gds.py : top GDS with kit cells and the banks' layout
# ==============================================================================
#
#   $PYTHON_EXE flow/top/9_gds.py --def 8_final.def --lyt KIT.lyt
#       --lef TECH.lef --lef CELLS.lef ... --lef dbp_bank.lef
#       --gds CELLS.gds ... --bank-gds dbp_bank.gds --out lenham_dbp.gds
#
# The DEF is read with the kit's layer map; the LEF paths are given in full,
# since the .lyt's own count from the DEF's folder and lose the vias
# silently. Each cell then takes its layout from the kit's GDS, and dbp_bank
# from the bank's. The bank's pins lie on the pin datatype (251) alone, where
# the top's wires, on datatype 0, would stop short of them: each pin shape is
# copied to datatype 0 of its layer, in the top cell. The SRAMs inside the banks stay empty,
# black boxes held to their LEF pins.

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
TOP_CELL       = "lenham_dbp"
BANK_CELL      = "dbp_bank"
PIN_DATATYPE   = 251
WIRE_DATATYPE  = 0
BLACK_BOXES    = re.compile(r"fake(ram|regfile)_.*")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream the top's final DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def require(paths):
    missing = [path for path in paths if not Path(path).is_file()]
    for path in missing:
        print(f"gds: FAULT no file {path}")
    return not missing


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


# ------------------------------------------------------------------------------
# Bank pins onto the wire datatype, in the top cell over each bank
# ------------------------------------------------------------------------------
# The bank cell stays as the bank's GDS has it; the copies are extra shapes
# of the top cell, placed through each bank instance's transformation.
def copy_bank_pins(merged):
    top = merged.cell(TOP_CELL)
    bank_index = merged.cell(BANK_CELL).cell_index()
    banks = [inst for inst in top.each_inst() if inst.cell_index == bank_index]
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        wire_layer = merged.layer(info.layer, WIRE_DATATYPE)
        pins = merged.cell(BANK_CELL).shapes(index)
        for bank in banks:
            for shape in pins.each():
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    top.shapes(wire_layer).insert(shape.polygon.transformed(bank.trans))
                    copied += 1
    return len(banks), copied


# ------------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ------------------------------------------------------------------------------
def merge(layout, arguments):
    top_index = layout.cell(TOP_CELL).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    for gds in arguments.gds + [arguments.bank_gds]:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(TOP_CELL)
    top.copy_tree(layout.cell(TOP_CELL))
    return merged


def check(merged):
    faults = []
    for cell in merged.each_cell():
        if cell.name == TOP_CELL:
            continue
        if cell.is_empty() and not BLACK_BOXES.fullmatch(cell.name):
            faults.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")

    bank = merged.cell(BANK_CELL)
    if bank is None or bank.is_empty():
        faults.append(f"{BANK_CELL} has no layout")

    for fault in faults:
        print(f"gds: FAULT {fault}")
    return faults


def main():
    arguments = parse_arguments()
    if not require([arguments.def_file, arguments.lyt, arguments.bank_gds] + arguments.lef + arguments.gds):
        return 1

    layout = read_def(arguments)
    merged = merge(layout, arguments)
    banks, copied = copy_bank_pins(merged)
    print(f"gds: {copied} bank pin shapes over {banks} banks copied from datatype {PIN_DATATYPE} to {WIRE_DATATYPE}")
    if copied == 0:
        print("gds: FAULT the bank's GDS holds no pin shapes")
        return 1

    faults = check(merged)
    if faults:
        print(f"gds: {len(faults)} faults, no GDS written")
        return 1

    merged.write(arguments.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: {arguments.out} written, {cells} cells, unit {merged.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
