# GDS merge of a routed layout

import sys

import pya

settings = {name: globals().get(name, "") for name in ("def", "lefs", "gds", "blocks", "tech", "out")}
for name in ("def", "lefs", "gds", "tech", "out"):
    if not settings[name]:
        print(f"merge_gds: -rd {name}=... is missing")
        sys.exit(1)

# Read the routed layout with the LEF views, leaving every cell empty
# The technology file names its LEF files relative to the DEF, so the list is
# given here in full, and the cells are filled from their GDS files below.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lefs"].split()
config.read_lef_with_def = True
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.top_cell()
print(f"merge_gds: read {settings['def']}, top cell {top.name}, {top.child_instances()} instances")

# Fill the cells from their GDS files
# A cell that appears in several files, such as a kit cell inside a
# partition, is taken from the first file that has it.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in settings["gds"].split():
    layout.read(path, cell_options)
    print(f"merge_gds: read {path}")

# Fail on a cell without a layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if empty:
    print(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    sys.exit(1)

# Draw the pin shapes of hardened blocks on the metal layers
# A block's own flow writes its pins on the pin datatype alone, so the top's
# wires would end at shapes that the rule decks do not count as metal.
for name in settings["blocks"].split():
    cell = layout.cell(name)
    if cell is None:
        print(f"merge_gds: block {name} is not in the layout")
        sys.exit(1)
    copied = 0
    for metal in range(67, 73):
        pins = layout.find_layer(metal, 16)
        if pins is None:
            continue
        drawing = layout.layer(metal, 20)
        for shape in cell.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawing).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes of {name} drawn on their metal layers")

# Write the merged layout
layout.write(settings["out"])
print(f"merge_gds: wrote {settings['out']}")
