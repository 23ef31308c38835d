# Layout picture by unit

import klayout.db as db
import klayout.lay as lay

# Unit colours
colors = {
    "macro": 0x404040,
    "u_edge_in": 0xe6194b,
    "u_die_table_control": 0xf58231,
    "u_transform": 0xffe119,
    "u_edge_setup": 0x3cb44b,
    "u_edge_table": 0x42d4f4,
    "u_row_sequencer": 0x4363d8,
    "u_stepper": 0x911eb4,
    "u_fill_array": 0xf032e6,
    "u_resolve": 0xa9a9a9,
    "u_dose_out": 0x800000,
    "u_csr": 0x9a6324,
    "u_event_counters": 0x469990,
    "eco": 0xe6194b,
    "base": 0xd8d8d8,
}

# Empty layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}

# Draw each box on its unit's layer
# KLayout sets boxes and picture from its options
# (klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES.csv -rd picture=PICTURE.png).
with open(boxes) as handle:
    for line in handle:
        unit, x0, y0, x1, y1 = line.strip().split(",")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            die_layer = layout.layer(db.LayerInfo(1000, 0, "die"))
            top.shapes(die_layer).insert(db.DPolygon(box).to_simple_polygon() if False else box)
            continue
        if unit not in colors:
            unit = "other"
        if unit not in layers:
            layers[unit] = layout.layer(db.LayerInfo(len(layers) + 1, 0, unit))
        top.shapes(layers[unit]).insert(box)

# View without a grid
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placement"
view.add_missing_layers()
view.max_hier()

# Colour the layers
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name
    if name == "die":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        color = colors.get(name, 0xcccccc)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Save the picture
view.zoom_fit()
view.save_image(picture, 900, 580)
print("layout picture written to " + picture)
