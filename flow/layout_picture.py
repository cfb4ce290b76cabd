"""Picture of the routed layout from the final GDS: macros, met1 to met4 and the met5 straps."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

# sky130 drawing layers: boundary, met1 to met5
colours = {
    (235, 4): 0xb0b0b0,
    (68, 20): 0x3050ff,
    (69, 20): 0xff3040,
    (70, 20): 0x20a040,
    (71, 20): 0xd08000,
    (72, 20): 0x909090,
}
view.clear_layers()
for (layer, datatype), colour in colours.items():
    props = lay.LayerProperties()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, 1400, 930)
