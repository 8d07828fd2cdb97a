# klayout -zz -rd gds=... -rd out=... -r picture.py: a 600 px picture of the routed lane, one colour a metal
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()

# M2 red, M3 green, M4 blue, M5 yellow, M6 magenta; M1 and the cells' own layers are left out
colours = [(20, 0xd03030), (30, 0x30b030), (40, 0x4060ff), (50, 0xe0d020), (60, 0xe040e0)]
for number, colour in colours:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 2
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(out, 600, 680)
