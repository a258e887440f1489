"""Picture of a routed GDS: the metal stack from M2 up, over the cell outlines, drawn with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (600, 1200)

# Layers drawn: GDS number, fill colour
# M1 and the front-end layers are left out, since at this scale they cover the wires.
LAYERS = {"M2": (20, 0x4a78c2), "M3": (30, 0x3d9e56), "M4": (40, 0xc9a227), "M5": (50, 0xb0478f), "M6": (60, 0x2f9ab3),
          "M7": (70, 0xd0603a), "boundary": (100, 0x9a9a9a)}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds, False)
view.clear_layers()
for name, (number, colour) in LAYERS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "boundary" else 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print(f"Wrote {image}")
