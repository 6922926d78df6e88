#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py
# Final DEF streamed to GDS with the kit's cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb


def layer_map(tech_file):
    # The platform's technology file holds the LEF/DEF layer map in one line.
    with open(tech_file) as handle:
        text = handle.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"merge_gds: no LEF/DEF layer map in {tech_file}")
    entries = re.findall(r"'([^']+)'", match.group(1))
    return kdb.LayerMap.from_string("\n".join(entries))


def masters_of(def_file):
    with open(def_file) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"merge_gds: no COMPONENTS in {def_file}")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Design from DEF
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.layer_map = layer_map(args.tech)
    config.create_other_layers = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_net_names = False
    config.produce_inst_names = False
    config.dbu = 0.00025

    layout = kdb.Layout()
    layout.dbu = 0.00025
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("merge_gds: no single top cell in the DEF")

    # Cell views from the kit's GDS. The LEF abstracts of used cells are
    # cleared first, so that each cell holds the kit's layout alone.
    used = masters_of(args.def_file)
    missing = set(used) - set(args.black_box)
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name in args.black_box:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            missing.discard(cell.name)

    if missing:
        sys.exit("merge_gds: no layout for " + " ".join(sorted(missing)))

    # Keep the design's hierarchy alone
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_all_layers()
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, top {top.name}, {len(used)} masters, black boxes {' '.join(args.black_box)}")


if __name__ == "__main__":
    main()
