import pya

# Routed layout at a small size: M2 to M4, which carry most signal wires, and the outlines. The
# supply straps on M5 to M7 would cover the rest.
view = pya.LayoutView()
view.load_layout(layout, True)
view.load_layer_props(properties)
shown = {(number, 0) for number in (20, 30, 40)} | {(100, 0), (235, 0)}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
    if layer.source_layer == 235:
        layer.dither_pattern = 1
    node.next()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(image, int(width), int(height))
