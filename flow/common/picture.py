# klayout -zz -r flow/common/picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png -rd width=PIXELS
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# routing metal on black, M3 to M7 by default; the cells' own layers and the grid's straps on M8 and M9 would cover it
layers_shown = [int(number) for number in (layers if "layers" in globals() else "30 40 50 60 70 100").split()]
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    layer.visible = layer.source_layer in (layers_shown) and layer.source_datatype == 0
view.zoom_fit()

box = view.active_cellview().cell.bbox()
pixels = int(width)
view.save_image(out, pixels, max(1, int(pixels * box.height() / box.width())))
print("picture: wrote %s" % out)
