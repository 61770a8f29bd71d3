import pya

# klayout -zz -r scripts/edge_png.py -rd tlef=TECH_LEF -rd slef=CELL_LEF -rd mlef=SRAM_LEF -rd deff=DEF
#   -rd png=PNG -rd box=X1,Y1,X2,Y2
# met3, via3 and met4 of a routed DEF in a small window, macro obstructions grey

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tlef, slef, mlef]
options.lefdef_config.produce_obstructions = True
view = pya.LayoutView()
index = view.load_layout(deff, options, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(index).layout()

colours = {"met3": 0x20c020, "met4": 0xffa000, "via3": 0x000000}
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name or ""
    base = name.split(".")[0]
    if base not in colours:
        continue
    obstruction = "OBS" in name
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = 0x808080 if obstruction else colours[base]
    properties.frame_color = properties.fill_color
    properties.dither_pattern = 2 if obstruction else 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
x1, y1, x2, y2 = [float(value) for value in box.split(",")]
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png, 700, 700)
print(f"edge picture: {png}")
