import pya

# layer, datatype and colour of what is drawn, bottom first
LAYERS = [
    (189, 4, 0x404040),
    (8, 0, 0xb0b0b0),
    (10, 0, 0x3060d0),
    (30, 0, 0x30a040),
    (50, 0, 0xd08020),
    (67, 0, 0xc03030),
    (126, 0, 0x8040a0),
]

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.load_layout(gds, False)
view.clear_layers()
for layer, datatype, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f'{layer}/{datatype}@1'
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if layer == 189 else 0
    properties.width = 1 if layer == 189 else 0
    view.insert_layer(view.end_layers(), properties)
# spare cells, drawn larger than life on a layer of their own: green free, red in use
if 'spares' in globals() and spares:
    cellview = view.active_cellview()
    layout = cellview.layout()
    top = cellview.cell
    for state, colour in (('free', 0x00c000), ('used', 0xff0000)):
        marker = layout.layer(250 if state == 'free' else 251, 0)
        with open(spares) as boxes:
            for line in boxes:
                fields = line.split()
                if fields[0] != state:
                    continue
                x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                top.shapes(marker).insert(pya.DBox(x1 - 4, y1 - 4, x2 + 4, y2 + 4))
        properties = pya.LayerPropertiesNode()
        properties.source = f'{250 if state == "free" else 251}/0@1'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 960, 620)
