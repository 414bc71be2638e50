#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

FLAVORS = ("R", "L", "SL")
MACROS = ("fakeram7_64x256", "fakeram_256x64")

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--output", required=True)
parser.add_argument("--allow-empty", default="fakeram", help="prefix of cells that may have no layout")
parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
parser.add_argument("--block-gds", action="append", default=[], help="layout of a hardened block")
args = parser.parse_args()

# READER OPTIONS
# The technology gives the layer map. LEF paths are made absolute here, because the technology
# file counts its own from the DEF's folder and a miss there costs the vias with a warning only.
platform = args.platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    + [os.path.abspath(path) for path in args.block_lef]
)
config.read_lef_with_def = False

# Cells are taken from the kit's layouts and kept as instances, never drawn from their LEF.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in FLAVORS] + [
    os.path.abspath(path) for path in args.block_gds
]
for path in config.lef_files + list(config.macro_layout_files):
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")

# STREAM
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# EMPTY CELLS
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
empty = sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith(args.allow_empty))
if empty:
    sys.exit(f"{len(empty)} placed cells have no layout, the first {empty[0]}")

layout.write(args.output)
print(f"GDS {args.output}: top {top.name}, {len(placed)} cell kinds, {top.child_instances()} instances")
