# klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd lyt=LYT -rd lefs='...' -rd gds='...' -rd allow_empty=REGEX
import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()

# DEF WITH THE LEF VIEWS

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS FROM THE KIT

# Every cell that a LEF names as a macro is emptied, so that only the kit's drawn layout remains in it.
# The via cells that the DEF made stay as they are.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()
for path in gds_files:
    layout.read(path)

empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() or child.bbox().empty():
        empty.append(child.name)
allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
missing = [name for name in empty if name not in allowed]
print(f"cells without layout: {len(allowed)} allowed ({', '.join(sorted(allowed))}), {len(missing)} missing")
if missing:
    print("missing: " + " ".join(sorted(missing)))
    sys.exit(1)

# PIN SHAPES

# The router treats a block pin as metal, and the decks read metal on datatype 0 only, so each pin shape
# on datatype 251 is drawn on datatype 0 as well.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))

# Only the design's own tree is written, not the kit's other cells.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"wrote {out}")
