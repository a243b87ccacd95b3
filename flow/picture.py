# ============================================================================
# picture.py : layout picture from a box list, for the records
# ============================================================================
# Run as: klayout -zz -r flow/picture.py -rd boxes=FILE -rd out=PNG [-rd width=1200]
import pya

image_width = int(width) if "width" in globals() else 1200

# Kind, fill colour, frame colour, dither (0 solid, 1 hollow, 2+ patterns)
styles = [
    ("die",        "#ffffff", "#000000", 1),
    ("core",       "#f4f4f4", "#808080", 0),
    ("wire_Metal2","#c0c8f0", "#c0c8f0", 0),
    ("wire_Metal3","#c0e8c8", "#c0e8c8", 0),
    ("wire_Metal4","#f0d8b0", "#f0d8b0", 0),
    ("wire_Metal5","#e8c0e0", "#e8c0e0", 0),
    ("wire_TopMetal1", "#d0d0d0", "#d0d0d0", 0),
    ("cell",       "#6a8fc8", "#6a8fc8", 0),
    ("flop",       "#d07a3a", "#d07a3a", 0),
    ("macro",      "#58606a", "#20242a", 0),
    ("pin",        "#d02020", "#d02020", 0),
    ("overflow_h", "#e02020", "#e02020", 0),
    ("overflow_v", "#2040e0", "#2040e0", 0),
]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("PICTURE")
layers = {}
for index, (kind, _fill, _frame, _dither) in enumerate(styles):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"unparsed line in {boxes}: {line.strip()}")
        kind = fields[0]
        if kind not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for index, (kind, fill, frame, dither) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(image_width * box.height() / box.width())
view.save_image(out, image_width, height)
