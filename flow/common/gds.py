"""Stream a routed DEF to GDS with the layouts of its cells and blocks merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cells and blocks
    # All go into one library, the first layout of a cell winning, so that
    # the kit's cells inside a partition's layout stay one cell each.
    library = db.Layout()
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        library.read(path, reading)

    # routed design
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # The reader looks for relative LEF paths beside the DEF.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.map_file = args.map
    lefdef.macro_layouts = [library]
    lefdef.produce_net_names = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell that the design places must have come with a layout.
    missing = set()
    for instance in top.each_inst():
        if instance.cell.is_empty():
            missing.add(instance.cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {sorted(missing)[:10]}")

    # The design's pin shapes go onto the drawn metal as well, so that wires
    # of the level above join them in the layout and not only in the label.
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 2:
            continue
        pins = db.Region(top.shapes(layout.layer(info)))
        drawn = layout.layer(info.layer, 0)
        missing_metal = pins - db.Region(top.shapes(drawn))
        if not missing_metal.is_empty():
            top.shapes(drawn).insert(missing_metal)
            copied += missing_metal.count()

    # Cells of the same name from two levels, such as their vias, come out
    # as NAME$1, which some readers take for a variable.
    for cell in layout.each_cell():
        if "$" in cell.name:
            cell.name = cell.name.replace("$", "_copy")

    # No time stamps, so that the same layout gives the same bytes
    saving = db.SaveLayoutOptions()
    saving.gds2_write_timestamps = False
    layout.write(args.out, saving)
    print(f"wrote {args.out}: top cell {top.name}, {len(args.gds)} layouts merged, "
          f"{copied} pin shapes copied to drawn metal")


if __name__ == "__main__":
    main()
