"""Layout picture for the documents, run by klayout -zz -r with -rd gds=, lyp= and png=."""

import pya

# Read the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Show the routing layers and the macros' outlines only
shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 70)} | {(235, 0), (100, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()

# Save the picture
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"picture: wrote {png}")
