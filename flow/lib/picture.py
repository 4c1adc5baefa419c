import pya

# Routed layout at a small size: signal wires on M3 and M4, the two layers that carry no supply
# rails or straps, and the die outline.
view = pya.LayoutView()
view.load_layout(layout, True)
view.load_layer_props(properties)
shown = {(30, 0), (40, 0), (100, 0)}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
    node.next()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(image, int(width), int(height))
