# PNG of the final GDS, drawn by KLayout with the platform's layer colours
# usage: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG -r scripts/layout_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 820)
print(f"layout_picture: {out}")
