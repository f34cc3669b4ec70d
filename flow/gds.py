#!/usr/bin/env python3
"""Stream the final DEF to GDS, with the cells' and memories' own layouts in place of their LEF views."""

import argparse
import json
import os
import pathlib
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"

# the memories hold empty bit-cell placeholders by design
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT", "RM_IHPSG13_2P_BITKIT")


def view(kind, name):
    for folder in (PLATFORM, SRAM):
        path = folder / kind / f"{name}.{kind}"
        if path.exists():
            return path
    raise SystemExit(f"no {kind} view of {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("gds_file", type=pathlib.Path)
    args = parser.parse_args()

    macros = json.loads((ROOT / "design.json").read_text())["macros"]
    lef_files = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    lef_files += [view("lef", name) for name in macros]
    gds_files = [PLATFORM / "gds" / "sg13g2_stdcell.gds"] + [view("gds", name) for name in macros]

    # cell layouts, handed to the DEF reader for every FOREIGN macro
    cell_layouts = []
    for path in gds_files:
        layout = db.Layout()
        layout.read(str(path))
        cell_layouts.append(layout)
        print(f"cells: {path} ({layout.cells()} cells)")

    # pins land on drawing (0) and pin (2) datatypes and their names on 25, as the kit's map gives
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = str(PLATFORM / "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [str(path) for path in lef_files]
    lefdef.macro_layouts = cell_layouts
    lefdef.macro_resolution_mode = 0
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.dbu = 0.001
    options.create_other_layers = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()

    # every placed master must have come with a layout
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty()
                   and not name.startswith(EMPTY_ALLOWED))
    if empty:
        print(f"error: {len(empty)} placed masters have no layout, such as {', '.join(empty[:5])}")
        return 1

    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"top {top.name}: {len(placed)} masters, layers {layers}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(args.gds_file), options)
    print(f"wrote {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
