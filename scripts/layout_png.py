import pya

# layout_def, lefs and png are given with klayout's -rd option

options = pya.LoadLayoutOptions()
options.warn_level = 0
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_pins = True
lefdef.produce_obstructions = False
lefdef.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(layout_def, options, True)
view.max_hier()

# cell and macro outlines, blockages, supply straps and pins
shown = {
    "OUTLINE": (0x3c4043, 0x3c4043, 1),
    "PLACEMENT_BLK": (0xe06666, 0xe06666, 2),
    "Metal5": (0xf1c232, 0xf1c232, 1),
    "TopMetal1": (0x93c47d, 0x93c47d, 1),
    "Metal2.PIN": (0xff0000, 0xff0000, 0),
    "Metal3.PIN": (0xff0000, 0xff0000, 0),
}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in shown:
        continue
    frame, fill, dither = shown[name]
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

# spare cells from the spare stage's list, as boxes over their places
if "marks" in globals() and marks:
    top = layout.top_cell()
    mark_layer = layout.layer(pya.LayerInfo("SPARES"))
    half = int(4.0 / layout.dbu)
    with open(marks) as listing:
        next(listing)
        for line in listing:
            fields = line.split()
            x = int(float(fields[2]) / layout.dbu)
            y = int(float(fields[3]) / layout.dbu)
            top.shapes(mark_layer).insert(pya.Box(x - half, y - half, x + half, y + half))
    props = pya.LayerPropertiesNode()
    props.source_layer_index = mark_layer
    props.frame_color = 0x1155cc
    props.fill_color = 0x1155cc
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png, 2400, 700)
