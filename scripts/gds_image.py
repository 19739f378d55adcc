# klayout -zz -r scripts/gds_image.py -rd gds=... -rd lyp=... -rd image=... -rd width=... -rd height=...
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# routing layers only, filled solid so that wires show at this scale; the
# supply straps of the two top layers are drawn as outlines
colors = {20: 0x3070d0, 30: 0x30a030, 40: 0xd08020, 50: 0xc03030, 60: 0x8040c0, 70: 0x404040}
for layer in view.each_layer():
    number = layer.source_layer
    if number not in colors or layer.source_datatype != 0:
        layer.visible = False
        continue
    layer.fill_color = colors[number]
    layer.frame_color = colors[number]
    layer.dither_pattern = 1 if number >= 60 else 0
view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"gds_image: {image}")
