# ---------------------------------------------------------------
# layout_image.py  Picture of a final layout's routing metal
# ---------------------------------------------------------------

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Routing metal only, since the cell layers would cover the core
shown = {(10 * int(metal), 0) for metal in metals.split()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

# About 800 px along the longer side of the outline
box = view.active_cellview().cell.bbox()
scale = 800.0 / max(box.width(), box.height())
view.save_image(image, round(box.width() * scale), round(box.height() * scale))
print(f"{image}: {round(box.width() * scale)} x {round(box.height() * scale)} px")
