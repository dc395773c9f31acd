import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_file, image_file = sys.argv[1], sys.argv[2], sys.argv[3]

# GDS WITH THE PLATFORM'S LAYER COLOURS
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# The cells' own layers and the M8 and M9 power straps would hide the routing,
# so only the drawn shapes of M2 to M7 are shown, each in a solid colour of its
# own. Entries read "20 / 0 M2 drawing".
colours = {"M2": 0x3b6fd4, "M3": 0x2fa84f, "M4": 0xe0862a, "M5": 0xc23b3b, "M6": 0x8e44ad, "M7": 0x000000}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    shown = len(words) >= 5 and words[3] in colours and words[4] == "drawing"
    node.visible = shown
    if shown:
        node.fill_color = colours[words[3]]
        node.frame_color = colours[words[3]]
        node.dither_pattern = 0
        node.transparent = False
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 960, 620)
print(f"wrote {image_file}: " + ", ".join(f"{layer} #{colour:06x}" for layer, colour in colours.items()))
