# Routed layout picture
# Usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd picture=FILE.png
import klayout.lay as lay

# Signal layers M2 to M7 and the SRAM outlines, by GDS layer number
shown = {20: 0x4363d8, 30: 0xe6194b, 40: 0x3cb44b, 50: 0xf58231, 60: 0x911eb4, 70: 0x42d4f4}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# Colour the routing layers and hide the rest
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    if properties.source_datatype == 0 and layer in shown:
        properties.visible = True
        properties.fill_color = shown[layer]
        properties.frame_color = shown[layer]
        properties.dither_pattern = 0
        properties.transparent = True
    else:
        properties.visible = False
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(picture, 1600, 1006)
print(f"gds_picture: wrote {picture}")
