# PNG of the final GDS, drawn by KLayout with the platform's layer colours
# usage: klayout -zz -rd gds=GDS -rd lyp=LYP -rd out=PNG [-rd marks=FILE] -r scripts/layout_picture.py
# A marks file gives one cell a line (x1 y1 x2 y2 in um, then its name). Each cell gets a red box
# 60 um across around it, since the cells themselves are a few pixels wide at this scale.
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

marks = globals().get("marks", "")
if marks:
    view.set_config("ruler-color", "#ff2020")
    view.set_config("ruler-halo", "true")
    count = 0
    for line in open(marks):
        fields = line.split()
        if len(fields) < 5:
            raise SystemExit(f"layout_picture: unparsed line in {marks}: {line!r}")
        x1, y1, x2, y2 = (float(value) for value in fields[:4])
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        mark = pya.Annotation()
        mark.p1 = pya.DPoint(x - 30, y - 30)
        mark.p2 = pya.DPoint(x + 30, y + 30)
        mark.outline = pya.Annotation.OutlineBox
        mark.style = pya.Annotation.StyleLine
        mark.fmt = ""
        mark.fmt_x = ""
        mark.fmt_y = ""
        view.insert_annotation(mark)
        count += 1
    if count == 0:
        raise SystemExit(f"layout_picture: no cells in {marks}")
    print(f"layout_picture: {count} cells marked")

view.save_image(out, 1200, 820)
print(f"layout_picture: {out}")
