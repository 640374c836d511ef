import pya

layout = pya.Layout()
layout.read(design)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "true")
view.save_image(picture, int(width), int(height))
