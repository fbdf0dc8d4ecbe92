# Top layout picture from the GDS

import pya

# Draw every shape, however small, with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Hide the layers that cover the whole die: wells, implants, threshold marks and the supply mesh
hidden = {int(number) for number in hide_layers.split()}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer in hidden:
        node.visible = False
    iterator.next()

view.zoom_fit()
width = int(picture_width)
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture_png, width, height)
print(f"Picture written to {picture_png} ({width} x {height})")
