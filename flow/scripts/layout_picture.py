# Layout picture from the shapes list
# Run as: klayout -zz -r layout_picture.py -rd shapes=FILE -rd out=PNG -rd width=900

import pya

# Colours by kind: fill, frame, dither pattern
STYLE = {
    "die": ("#ffffff", "#000000", 1),
    "core": ("#f4f4f4", "#808080", 1),
    "blockage": ("#ffb0b0", "#ff8080", 5),
    "soft": ("#ffe0a0", "#ffc040", 5),
    "cell": ("#6fa8dc", "#6fa8dc", 0),
    "flop": ("#1c4587", "#1c4587", 0),
    "macro": ("#b4a7d6", "#351c75", 0),
    "pinedge": ("#351c75", "#351c75", 0),
    "pin": ("#ff00ff", "#ff00ff", 0),
}

# Load the rectangles
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("psi")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(STYLE)}
for line in open(shapes).read().splitlines():
    fields = line.split()
    if len(fields) != 5 or fields[0] not in layers:
        continue
    x1, y1, x2, y2 = map(float, fields[1:])
    if fields[0] == "pin":
        x1, y1, x2, y2 = x1 - 3, y1 - 3, x2 + 3, y2 + 3
    top.shapes(layers[fields[0]]).insert(pya.DBox(x1, y1, x2, y2))

# Draw and save
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, (kind, (fill, frame, dither)) in enumerate(STYLE.items()):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
pixels = int(width)
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
print(f"layout_picture: wrote {out}")
