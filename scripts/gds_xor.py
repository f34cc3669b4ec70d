#!/usr/bin/env python3
"""XOR of two GDS files on every layer below Metal1, layer by layer; exit 1 on any difference."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

KIT_LAYERS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"

# Metal1 and everything above it may change in a metal-only respin
UPPER = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12]|MIM|Vmim|Passiv|dfpad)\.")


def kit_layers(path):
    text = path.read_text()
    names = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = (int(part) for part in source.split("/"))
        names[(layer, datatype)] = name
    return names


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"{path}: {len(layout.top_cells())} top cells, expected one")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=pathlib.Path)
    parser.add_argument("changed", type=pathlib.Path)
    parser.add_argument("--layers", type=pathlib.Path, default=KIT_LAYERS, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = kit_layers(args.layers)
    upper_numbers = {layer for (layer, _), name in names.items() if UPPER.match(name)}
    if not names or not upper_numbers:
        print(f"error: no layers read from {args.layers}")
        return 1

    base = read(args.base)
    changed = read(args.changed)
    base_top = base.top_cell()
    changed_top = changed.top_cell()
    if base_top.name != changed_top.name:
        print(f"error: top cells differ, {base_top.name} and {changed_top.name}")
        return 1

    # every layer below Metal1 that the kit names or either file holds
    pairs = {(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()}
    pairs = sorted({pair for pair in pairs | set(names) if pair[0] not in upper_numbers})

    store = db.DeepShapeStore()
    store.threads = args.threads
    failed = 0
    empty = 0
    print(f"{'layer':<24} {'gds':>7} {'base':>10} {'changed':>10} {'xor':>7}")
    for layer, datatype in pairs:
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        differences = difference.count()
        failed += differences > 0
        if differences == 0 and regions[0].is_empty() and regions[1].is_empty():
            empty += 1
            continue
        name = names.get((layer, datatype), "(not in the kit's map)")
        print(f"{name:<24} {layer:>3}/{datatype:<3} {regions[0].hier_count():>10} {regions[1].hier_count():>10} "
              f"{differences:>7}")
    print(f"{len(pairs)} layers below Metal1 compared, {empty} of them empty in both files, {failed} differ")
    if empty == len(pairs):
        print("error: no shapes below Metal1 in either file")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
