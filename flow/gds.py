#!/usr/bin/env python3
"""Merge of the routed DEF with the cells' GDS into one GDS, by KLayout.

Usage: gds.py DEF OUT.gds --tech LYT --lef FILE... --gds FILE... [--allow-empty REGEX]

Cells keep their own GDS as instances under the top cell. A macro without a
GDS (the fakerams ship LEF and Liberty only) stays an empty cell, which
sign-off treats as a black box, if its name matches --allow-empty.
"""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$")
args = parser.parse_args()

# DEF with the platform's layer map, LEFs by absolute path
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Library cells: each DEF cell is replaced by its own GDS
sources = {}
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

# Only LEF macros are swapped: vias and the top cell keep the DEF's shapes.
macros = set()
for path in args.lef:
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), flags=re.M))

empty = re.compile(args.allow_empty)
missing = []
left_empty = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    source = sources.get(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif empty.search(cell.name):
        left_empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"cells without GDS: {', '.join(sorted(missing)[:10])} ({len(missing)} in all)")

layout.write(args.out)
print(f"{args.out}: top {top.name}, {replaced} cells from GDS, left empty: {', '.join(sorted(left_empty)) or 'none'}")
