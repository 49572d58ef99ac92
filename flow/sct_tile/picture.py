# Picture of the routed tile from its GDS
# (klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd image=FILE.png -r picture.py)
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
