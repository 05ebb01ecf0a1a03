# =============================================================================
# layout_image.py
# Picture of the final layout
# =============================================================================

# Run as: klayout -zz -r layout_image.py -rd gds=IN -rd lyp=LAYERS -rd png=OUT

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.cellview(0).layout().top_cell().dbbox()
width = 1200
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)  # noqa: F821
