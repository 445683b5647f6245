# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd out=FILE.png [-rd width=1600] [-rd height=1000]
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(globals().get("width", 1600)), int(globals().get("height", 1000)))
