# ----------------------------------------------------------------------
# layout_picture.py
# Small PNG of the layout, for the README
# ----------------------------------------------------------------------
#
# klayout -zz -rd input=X.def -rd lefs="tech.lef cells.lef ..." \
#         -rd output=X.png [-rd width=1200] -r scripts/layout_picture.py
#
# A DEF is read with its LEFs, so that the SRAMs, which have no GDS in
# the kit, show by their outlines and obstructions. A GDS is read as it
# stands.

import sys

import pya

# ======================================================================
# Arguments
# ======================================================================

arguments = globals()
source = arguments.get("input", "")
target = arguments.get("output", "")
width = int(arguments.get("width", "1200"))
lefs = arguments.get("lefs", "").split()
macro_prefix = arguments.get("macros", "fakeram")
if not source or not target:
    sys.exit("layout_picture: give -rd input=FILE and -rd output=PNG")

# ======================================================================
# Layout
# ======================================================================

options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    if not lefs:
        sys.exit("layout_picture: a DEF needs -rd lefs=...")
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_labels = False
    lefdef.produce_pins = False
    lefdef.produce_via_geometry = False

view = pya.LayoutView()
index = view.load_layout(source, options, True)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    sys.exit(f"layout_picture: {source} holds no cell")

# ======================================================================
# Layers
# ======================================================================

# Every instance is drawn by its box, macros on a layer of their own, so
# that both show whatever the reader made of their abstracts.
top = layout.top_cell()
cell = layout.layer(pya.LayerInfo("CELL"))
macro = layout.layer(pya.LayerInfo("MACRO"))
for instance in top.each_inst():
    layer = macro if instance.cell.name.startswith(macro_prefix) else cell
    top.shapes(layer).insert(instance.dbbox())

# Cells, macros, M3 and M4. The rails on M1 and M2 and the straps from
# M5 up would hide everything else at this size.
styles = {
    "CELL": (0xb8b8b8, 0),
    "MACRO": (0x283050, 0),
    "M3": (0x40b040, 9),
    "M4": (0xe0a020, 9),
}
gds_names = {30: "M3", 40: "M4"}

view.clear_layers()
for name in ("CELL", "MACRO", "M3", "M4"):
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.name or gds_names.get(info.layer, "")) != name:
            continue
        if not info.name and info.datatype != 0:
            continue
        colour, dither = styles[name]
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

# ======================================================================
# Image
# ======================================================================

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, round(width * box.height() / max(box.width(), 1e-9)))
view.save_image(target, width, height)
print(f"layout_picture: {target} ({width} x {height} px) from {source}")
