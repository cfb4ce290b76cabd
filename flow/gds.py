"""Final DEF to GDS, with the kit's layouts of the cells and SRAMs."""
import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def absolute(path):
    return str(pathlib.Path(path).resolve())


# Every via in the DEF's routing, by name. A via follows a point, "( x y ) NAME",
# in both NETS and SPECIALNETS; the other words that can follow a point are keywords.
def via_uses(def_path):
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL"}
    text = pathlib.Path(def_path).read_text()
    uses = {}
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        counts = collections.Counter()
        if found:
            for name in re.findall(r"\)\s+([^\s()+;]+)", found.group(1)):
                if name not in keywords:
                    counts[name] += 1
        uses[section] = counts
    return uses


# The LEF files are given by absolute path. The platform's .lyt names its LEF
# relative to the DEF's folder, and from anywhere else KLayout drops every via of
# the signal routing with no more than a warning.
technology = db.Technology()
technology.load(absolute(args.lyt))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [absolute(path) for path in args.lef]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(absolute(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: the DEF has no cell {args.top}")

# cell geometry from GDS: the LEF views are emptied and marked as ghosts, so that
# the GDS fills them; a cell met twice (the two SRAMs share ten) is read once
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(absolute(path), gds_options)

# the top cell and what it uses, nothing else
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

errors = []
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() or cell.is_ghost_cell())
for name in empty[:20]:
    print(f"error: no layout for cell {name}")
if empty:
    errors.append(f"{len(empty)} cells without layout")

tops = [cell.name for cell in final.top_cells()]
if tops != [args.top]:
    errors.append(f"top cells {tops}, expected {args.top} alone")

# every via of the DEF placed in the GDS
placed = collections.Counter()
instances = collections.Counter()
for instance in final_top.each_inst():
    name = instance.cell.name
    count = instance.size() if instance.is_regular_array() else 1
    instances["via" if name.startswith("VIA_") else name] += count
    if name.startswith("VIA_"):
        placed[name[len("VIA_"):]] += count
uses = via_uses(args.def_file)
expected = uses["NETS"] + uses["SPECIALNETS"]
lost = {name: count - placed.get(name, 0) for name, count in expected.items() if placed.get(name, 0) < count}
for name, count in sorted(lost.items()):
    print(f"error: via {name}: {count} of {expected[name]} missing")
if lost:
    errors.append(f"{sum(lost.values())} vias missing")

final.write(absolute(args.out))

# summary
box = final_top.dbbox()
macros = {name: count for name, count in instances.items() if name.startswith("sky130_sram_")}
cells = sum(count for name, count in instances.items() if name.startswith("sky130_fd_sc_hd__"))
physical = sum(count for name, count in instances.items() if re.search(r"__(fill|decap|tapvpwrvgnd)_\d+$", name))
print(f"top cell      {args.top}, {box.width():.3f} x {box.height():.3f} um, bbox {box}")
print(f"cells         {final.cells()} in the GDS")
print(f"instances     {cells} standard cells ({physical} tap, decap and fill)")
for name, count in sorted(macros.items()):
    print(f"macro         {name} x{count}")
print(f"signal vias   {sum(uses['NETS'].values())} in the DEF, all placed" if not lost else "signal vias   incomplete")
print(f"supply vias   {sum(uses['SPECIALNETS'].values())}")

if errors:
    sys.exit("gds: " + "; ".join(errors))
