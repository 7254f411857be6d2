# ---------------------------------------------------------------------------
# gds.py: GDS of a level from its final DEF and layouts
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and the tile")
parser.add_argument("--abstract", action="append", default=[], help="macros that have no layout, as patterns")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ---------------------------------------------------------------------------
# Reader settings
# ---------------------------------------------------------------------------
# The layer map and reader options come from the platform's technology. Its
# LEF paths count from the DEF's folder, so they are replaced by absolute
# ones; a path that missed would drop the vias with a warning only.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_layout_files = arguments.gds
config.macro_resolution_mode = 0

# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------
# Every placed cell and the tiles stay instances of their own layouts, as
# the rule deck and the layout check expect.
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

masters = {instance.cell.name for instance in top.each_inst()}
library = set()
for path in arguments.gds:
    cells = db.Layout()
    cells.read(path)
    library |= {cell.name for cell in cells.each_cell()}


def abstract(name):
    return any(fnmatch.fnmatch(name, pattern) for pattern in arguments.abstract)


# The SRAM has no layout in the kit and stays an empty cell of its name.
empty = sorted(name for name in masters if name in library and layout.cell(name).is_empty())
missing = sorted(name for name in masters
                 if name not in library and not name.startswith("VIA") and not abstract(name))
if missing or empty:
    print(f"gds: cells without a layout: {', '.join(missing + empty)}", file=sys.stderr)
    sys.exit(1)

for name in sorted(name for name in masters if abstract(name)):
    layout.cell(name).clear()

layout.write(arguments.out)
print(f"gds: {top.name}, {sum(1 for _ in top.each_inst())} instances of {len(masters)} cells, written to {arguments.out}")
