import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, "", True)
view.load_layer_props(layer_file)

# Only the named layers stay visible, solid, so that a die of 100,000 cells reads
# as a map and not as a hatch of the supply grid.
shown = layers.split(",")
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current().dup()
    name = node.source.split("@")[0].strip()
    node.visible = any(name == layer or name.startswith(layer + " ") for layer in shown)
    node.dither_pattern = 0
    view.set_layer_properties(properties, node)
    properties.next()

view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
