# picture of the final GDS for the README: klayout -zz -r layout_picture.py -rd gds=... -rd out=... [-rd size=800]
import pya

size = int(globals().get("size", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# signal metals only, so the macros and channels stay readable
shown = {(layer, 0) for layer in (19, 20, 30, 40, 50, 60, 70)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.save_image(out, size, size)
print(f"layout_picture: {out}")
