#!/usr/bin/env python3
# ==============================================================================
# gds_layers.py : GDS shapes above M7 in a seven-layer layout
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

KIT_LYT = "platforms/asap7/KLayout/asap7.lyt"
KIT_LYP = "platforms/asap7/KLayout/asap7.lyp"
TOP_METAL = 7


def fail(text):
    print(f"gds_layers  FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Kit layer map
# ------------------------------------------------------------------------------
def above_top_metal(name):
    """M8 and up, and V7 and up, which join M7 to M8."""
    match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
    if not match:
        return False
    level = int(match.group(2))
    return level > TOP_METAL if match.group(1) == "M" else level >= TOP_METAL


def read_layer_map(lyt):
    """Names of the LEF/DEF layer map, by GDS layer and datatype."""
    text = lyt.read_text()
    names = {}
    for block in re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", block):
            names[(int(layer), int(datatype))] = name
    return names


def read_display_names(lyp):
    """Descriptions such as 'M8 drawing' from the layer properties."""
    names = {}
    if not lyp.is_file():
        return names
    for layer, datatype, name in re.findall(
            r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", lyp.read_text()):
        names[(int(layer), int(datatype))] = name
    return names


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def count_shapes(path):
    """Shapes on each layer, counted in the cell definitions, not flattened."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"{path} can't be read: {error}")
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if total:
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + total
    tops = [cell.name for cell in layout.top_cells()]
    return counts, layout.cells(), tops


def main():
    parser = argparse.ArgumentParser(description="Fails on any GDS shape above M7.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--lyt", type=Path, help="KLayout technology with the kit's layer map")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lyt = args.lyt or Path(flow_home) / KIT_LYT
    if not lyt.is_file():
        fail(f"no layer map: {lyt} not found")
    layer_names = read_layer_map(lyt)
    display_names = read_display_names(Path(flow_home) / KIT_LYP)

    # Every datatype of a layer number counts, so labels, pins and blockages
    # of M8 and M9 are caught as well as their drawing. The kit's LEF layer
    # Pad, above V9, has no GDS number in the map and can't be told apart
    # here. The seven-layer technology LEF has no such layer.
    above = sorted({layer for (layer, _), name in layer_names.items() if above_top_metal(name)})
    if not above:
        fail(f"{lyt} maps no layer above M{TOP_METAL}, so it can't be the kit's map")
    print(f"gds_layers  layers above M{TOP_METAL} in {lyt}: "
          + ", ".join(f"{layer_names.get((layer, 0), '?')} {layer}" for layer in above))

    if not args.gds.is_file():
        fail(f"{args.gds} not found")
    if args.gds.stat().st_size == 0:
        fail(f"{args.gds} is empty")
    counts, cells, tops = count_shapes(args.gds)
    if not counts:
        fail(f"{args.gds} holds no shapes ({cells} cells)")
    top_text = tops[0] if len(tops) == 1 else f"{len(tops)} top cells"
    print(f"gds_layers  read {args.gds}: {cells} cells, {top_text}")

    # Layers outside the kit's map and display list are printed, not judged.
    # The DEF's placement blockages, for one, come out on a number that
    # KLayout picks.
    offending = []
    for (layer, datatype), total in sorted(counts.items()):
        name = (layer_names.get((layer, datatype)) or display_names.get((layer, datatype))
                or "not in the kit's map, not judged")
        verdict = ""
        if layer in above:
            verdict = f"  above M{TOP_METAL}"
            offending.append(f"{layer}/{datatype} ({name}) {total}")
        print(f"gds_layers  {layer:>4}/{datatype:<4} {total:>9}  {name}{verdict}")

    if offending:
        plural = "s" if len(offending) > 1 else ""
        fail(f"{len(offending)} layer{plural} above M{TOP_METAL}: " + ", ".join(offending))
    print(f"gds_layers  PASS {sum(counts.values())} shapes on {len(counts)} layers, none above M{TOP_METAL}")


if __name__ == "__main__":
    main()
