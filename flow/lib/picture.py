import pya

# Routed layout at a small size: signal and strap layers M2 to M7 in solid colours. The kit's
# property file draws them in pale stipples that vanish at this scale, and cell outlines on
# layer 100 would cover the wiring.
colours = {20: 0x4477aa, 30: 0xee6677, 40: 0x228833, 50: 0xccbb44, 60: 0x66ccee, 70: 0xaa3377}

view = pya.LayoutView()
view.load_layout(layout, True)
view.clear_layers()
for layer, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layer
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(image, int(width), int(height))
