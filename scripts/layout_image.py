"""Draw a placement as a PNG in KLayout's batch mode, flops coloured by unit.

klayout -b -r scripts/layout_image.py -rd boxes=BOXES -rd image=PNG
BOXES has the die, then one cell a line: name master x0 y0 x1 y1, in database units.
"""
import pya

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("placed")

# flops by the first part of their name; gates lose their module names in
# flat synthesis and are drawn in grey, macros and partitions in dark grey
units = {}
with open(boxes) as lines:
    die = [int(value) for value in lines.readline().split()]
    top.shapes(picture.layer(1, 0)).insert(pya.Box(*die))
    for line in lines:
        name, master, *corners = line.split()
        if master.startswith(("fakeram", "lnk_")):
            unit = "macros"
        elif not master.startswith(("SDF", "DFF")):
            unit = "gates"
        elif "." in name:
            unit = name.split(".")[0]
        else:
            unit = "registers"
        if unit not in units:
            units[unit] = picture.layer(100 + len(units), 0)
        top.shapes(units[unit]).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()

# the first layer in the list is drawn on top
colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0x637939, 0x843c39,
           0x7b4173, 0xe7ba52, 0x00ced1, 0xff1493, 0x556b2f, 0x4682b4]
flop_units = sorted(unit for unit in units if unit not in ("gates", "macros"))
layers = [("1/0", 0x000000, 1)]
layers += [(f"{100 + list(units).index(unit)}/0", colours[number % len(colours)], 0)
           for number, unit in enumerate(flop_units)]
for unit, colour in (("gates", 0xd0d0d0), ("macros", 0x707070)):
    if unit in units:
        layers.append((f"{100 + list(units).index(unit)}/0", colour, 0))
for source, colour, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(globals().get("width", 700)), int(globals().get("height", 1100)))
print("units:", ", ".join(flop_units))
