# Layout picture for the README
# Run as: klayout -zz -r flow/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG -rd width=W -rd height=H

import pya

# Load the streamed layout with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Draw it on black without grid or text
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(height))
print("picture: wrote %s" % out)
