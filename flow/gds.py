import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's .lyt, for its layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="cell layouts")
parser.add_argument("--empty", action="append", default=[], help="a master that has no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READER SETTINGS
# The layer map and options come from the platform's technology, but the LEF paths are given in full,
# because the .lyt counts its own from the DEF's folder and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF reader made from a LEF abstract takes its layout from the kit's GDS.
sources = []
library = {}
for path in args.gds:
    sources.append(db.Layout())
    sources[-1].read(path)
    for cell in sources[-1].each_cell():
        library.setdefault(cell.name, cell)

# Masters with no layout, such as the macros, are left empty as black boxes, which the top's wires reach
# at their LEF pins.
lef_macros = set()
for path in args.lef:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
masters = {instance.cell.name for instance in top.each_inst()} & lef_macros
missing = []
empty = []
for name in sorted(masters):
    cell = layout.cell(name)
    if name in library:
        cell.clear()
        cell.copy_tree(library[name])
    elif name in args.empty:
        cell.clear()
        empty.append(name)
    else:
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing[:10])}")

layout.write(args.out)
print(f"gds: {len(masters)} masters, {len(empty)} left empty ({', '.join(empty)}), wrote {args.out}")
