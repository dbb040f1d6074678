#!/usr/bin/env python3
"""Streams a level's final DEF to GDS with KLayout and merges in the layouts of its cells."""
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
FLAVOURS = ("L", "R", "SL")
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVOURS]
CELL_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in FLAVOURS]
TECHNOLOGY = PLATFORM / "KLayout" / "asap7.lyt"


def platform_layer_map():
    """The DEF layer map of the platform's KLayout technology, as KLayout reads it."""
    tree = ElementTree.parse(TECHNOLOGY)
    text = tree.find("reader-options/lefdef/layer-map").text
    return db.LayerMap.from_string(text.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or hardened block")
    parser.add_argument("--gds", action="append", default=[], help="layout of a hardened block")
    arguments = parser.parse_args()

    # DEF with the platform's layers
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = platform_layer_map()
    config.create_other_layers = False
    config.lef_files = [str(path) for path in (TECH_LEF, *CELL_LEFS, *arguments.lef)]
    config.read_lef_with_def = False
    config.dbu = 0.00025
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_pins = True
    config.pins_datatype = 251
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.labels_datatype = 2
    config.labels_suffix = ".LABEL"
    config.produce_routing = True
    config.produce_via_geometry = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds.py: {arguments.def_file} gives {len(tops)} top cells")
    design = tops[0].name

    # Cell layouts replace the abstracts that the LEF gave them. Macros without a layout keep their LEF
    # pins and stay black boxes.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    used = {layout.cell(index).name for index in layout.cell(design).called_cells()}
    for path in (*CELL_GDS, *arguments.gds):
        if not Path(path).is_file():
            sys.exit(f"gds.py: no layout at {path}")
        layout.read(str(path), merge)
    for cell in list(layout.top_cells()):
        if cell.name != design:
            cell.prune_cell()
    missing = sorted(name for name in used if layout.cell(name) is not None and layout.cell(name).is_empty())
    if missing:
        print("gds.py: cells without a layout, kept empty: " + ", ".join(missing))

    # Pins are drawn on datatype 251; a copy on the drawing layer makes them metal for every reader.
    top = layout.cell(design)
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            drawn = layout.layer(info.layer, 0)
            top.shapes(drawn).insert(top.shapes(index))
            copied += top.shapes(index).size()
    layout.write(arguments.gds_file)
    print(f"gds.py: {design} written to {arguments.gds_file}, {copied} pin shapes copied to their metal")


if __name__ == "__main__":
    main()
