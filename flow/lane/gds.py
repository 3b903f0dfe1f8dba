"""Lane GDS from the final DEF."""

import argparse
import os
import re
import sys

import klayout.db as db

# The SRAM layouts hold placeholder cells with no shapes
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout of their own")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and every LEF named in full
    # The .lyt's own LEF list counts from the DEF's folder, and a LEF that it misses drops the vias
    # with only a warning, so the list is given here instead.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL, no cell {args.top} in the DEF")
        return 1

    # Empty the cells drawn from LEF, keeping the vias, then read their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"gds: reading {gds}")
        layout.read(gds)

    # Copy the top cell's tree alone into the output layout
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)

    # Check that every cell has a layout and none is left over
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and cell.name in args.black_box:
            print(f"gds: cell {cell.name} is a black box and stays empty")
        elif cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
    print(f"gds: {output.cells()} cells, {vias} via cells")
    if vias == 0:
        print("gds: no via cells, so the DEF's vias were lost")
        errors += 1

    output.write(args.gds_file)
    print(f"gds: wrote {args.gds_file}")
    if errors:
        print(f"gds: FAIL ({errors})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
