"""Draw the top level as a labelled overview PNG in KLayout's batch mode.

klayout -b -r scripts/overview_image.py -rd boxes=BOXES -rd image=PNG [-rd width=1200]
BOXES comes from scripts/overview_boxes.tcl: kind name x0 y0 x1 y1, in nm.
"""
import re
import pya

image_width = int(globals().get("width", 1200))
um = 1000

units_named = {
    "u_rx": "receive path",
    "u_tx": "transmit path",
    "u_ctrl": "link controller",
    "u_ring": "register ring",
    "top": "top registers",
}
unit_colours = [0x1f5fbf, 0xe06c00, 0x8e3ab8, 0xa0522d, 0x139c8c, 0x8a8a2a]
smallest_unit = 20

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("overview")

# boxes by kind
die = None
partitions, srams, roots, gates = [], [], [], []
cells = {}
with open(boxes) as lines:
    for line in lines:
        kind, name, *corners = line.split()
        box = pya.Box(*[int(value) for value in corners])
        if kind == "die":
            die = box
        elif kind == "partition":
            partitions.append((name, box))
        elif kind == "sram":
            srams.append((name, box))
        elif kind == "clock_root":
            roots.append((name, box))
        elif kind == "clock_gate":
            gates.append((name.removesuffix(".u_icg"), box))
        else:
            cells.setdefault(name if kind == "flop" else "", []).append(box)

# units with a handful of flops (reset synchronizers, gate enables) go together
flop_counts = {unit: len(members) for unit, members in cells.items() if unit}
units = sorted((unit for unit in flop_counts if flop_counts[unit] >= smallest_unit),
               key=lambda unit: -flop_counts[unit])
others = [unit for unit in flop_counts if unit not in units]


def sram_group(name):
    if re.search(r"gen_vl\[\d+\]", name):
        return "VL buffer"
    if "replay" in name:
        return "replay buffer"
    return "SRAM"


def sram_label(name):
    found = re.search(r"gen_vl\[(\d+)\]", name)
    if found:
        return f"VL {found.group(1)}"
    return "replay buffer" if "replay" in name else name.split(".")[0]


# layers, from the top down
layer_styles = []


def layer(fill, frame=None, pattern=0):
    number = len(layer_styles) + 1
    layer_styles.append((number, fill, fill if frame is None else frame, pattern))
    return picture.layer(number, 0)


text_layer = layer(0x000000)
clock_layer = layer(0xd00000, 0x600000)
leader_layer = layer(0x600000)
die_layer = layer(0xffffff, 0x000000, 1)
unit_layers = {unit: layer(unit_colours[number % len(unit_colours)])
               for number, unit in enumerate(units + (["other"] if others else []))}
gate_layer = layer(0xcccccc)
partition_layer = layer(0xd9ead3, 0x4f8a3a)
sram_layers = {"VL buffer": layer(0xcfe2f3, 0x3d6fa8),
               "replay buffer": layer(0xfce5cd, 0xc27a2c),
               "SRAM": layer(0xe0e0e0, 0x707070)}


# The view marks every text's origin with a dot, so labels are anchored at
# an edge of the text, where the dot falls clear of the letters.
def label(text, x, y, size, halign=pya.Text.HAlignCenter, valign=pya.Text.VAlignBottom, rotation=0):
    shape = pya.Text(text, pya.Trans(rotation, False, int(x), int(y)))
    shape.size = int(size * um)
    shape.halign = halign
    shape.valign = valign
    top.shapes(text_layer).insert(shape)


def text_width(text, size):
    return len(text) * 0.86 * size * um


# die, partitions and SRAMs
top.shapes(die_layer).insert(die)
for name, box in partitions:
    top.shapes(partition_layer).insert(box)
    lane = re.search(r"(\d+)$", name)
    label(f"lane {lane.group(1)}" if lane else name, box.center().x, box.center().y - 4 * um, 8)

# labels too wide for an SRAM run along it
sram_size = 4.2
for name, box in srams:
    top.shapes(sram_layers[sram_group(name)]).insert(box)
    text = sram_label(name)
    if text_width(text, sram_size) < 0.9 * box.width():
        label(text, box.center().x, box.top - 8 * um, sram_size)
    else:
        label(text, box.center().x + sram_size * um / 2, box.center().y, sram_size, rotation=1)

# flops over gates and buffers
for unit, members in cells.items():
    if not unit:
        target = gate_layer
    else:
        target = unit_layers[unit if unit in unit_layers else "other"]
    for box in members:
        top.shapes(target).insert(box)

# clock root and gates, marked larger than their cells


def diamond(centre, radius):
    return pya.Polygon([pya.Point(centre.x - radius, centre.y), pya.Point(centre.x, centre.y + radius),
                        pya.Point(centre.x + radius, centre.y), pya.Point(centre.x, centre.y - radius)])


def square(centre, half):
    return pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


clock_items = []
for name, box in roots:
    top.shapes(clock_layer).insert(diamond(box.center(), 2 * um))
    clock_items.append(("core_clk root", box.center()))
for name, box in gates:
    top.shapes(clock_layer).insert(square(box.center(), 700))
    clock_items.append((name, box.center()))

# items closer than 15 um share a label (core_clk root, gate_lane0-3)
clusters = []
for name, centre in clock_items:
    near = [cluster for cluster in clusters if min(centre.distance(other) for other in cluster[1]) < 15 * um]
    if near:
        near[0][0].append(name)
        near[0][1].append(centre)
    else:
        clusters.append(([name], [centre]))
markers = []
for names, centres in clusters:
    texts = [name for name in names if not re.fullmatch(r".*?\d+", name)]
    numbered = {}
    for name in names:
        found = re.fullmatch(r"(.*?)(\d+)", name)
        if found:
            numbered.setdefault(found.group(1), []).append(int(found.group(2)))
    for stem, digits in numbered.items():
        texts.append(f"{stem}{min(digits)}-{max(digits)}" if len(digits) > 1 else f"{stem}{digits[0]}")
    markers.append((", ".join(sorted(texts, key=lambda text: text != "core_clk root")), centres))

# Clock labels go above the die, those of markers nearest the top first,
# each at the free place nearest its marker. Leaders from deep in the die
# rise straight first, through the channel the marker sits in.
clock_size = 5
gap = 6 * um
label_y = die.top + 7 * um
bend_y = die.top - 8 * um
taken = []
for text, centres in sorted(markers, key=lambda marker: -max(c.y for c in marker[1])):
    extent = text_width(text, clock_size)
    wanted = sum(c.x for c in centres) / len(centres) - extent / 2
    places = [wanted] + [right + gap for left, right in taken] + [left - gap - extent for left, right in taken]
    places = [min(max(place, die.left), die.right - extent) for place in places]
    free = [place for place in places
            if all(place + extent + gap <= left or place >= right + gap for left, right in taken)]
    left = min(free, key=lambda place: abs(place - wanted))
    taken.append((left, left + extent))
    label(text, left, label_y, clock_size, halign=pya.Text.HAlignLeft)
    anchor = pya.Point(int(left + extent / 2), label_y - int(0.5 * um))
    for centre in centres:
        bend = [pya.Point(centre.x, bend_y)] if centre.y < bend_y else []
        top.shapes(leader_layer).insert(pya.Path([centre, *bend, anchor], 250))
label_top = label_y + 1.6 * clock_size * um

# legend below the die, floorplan first, then flops by unit
legend_size = 5
floorplan = [(partition_layer, "lane partition (lnk_lane)", "box")]
for group in ("VL buffer", "replay buffer", "SRAM"):
    count = sum(1 for name, box in srams if sram_group(name) == group)
    if count:
        floorplan.append((sram_layers[group], f"{group} SRAMs ({count})", "box"))
if roots:
    floorplan.append((clock_layer, "core_clk root", "diamond"))
if gates:
    floorplan.append((clock_layer, f"clock gates ({len(gates)})", "square"))
logic = []
for unit in units:
    name = units_named["top"] if unit == "top" else f"{unit} {units_named.get(unit, '')}".strip()
    logic.append((unit_layers[unit], f"{name} ({flop_counts[unit]} flops)", "box"))
if others:
    logic.append((unit_layers["other"], f"other flops ({sum(flop_counts[unit] for unit in others)})", "box"))
logic.append((gate_layer, "gates and buffers", "box"))

swatch = 4 * um
row_pitch = 9 * um
y = die.bottom - 9 * um
for entries in (floorplan, logic):
    x = die.left
    for target, text, shape in entries:
        span = swatch + text_width(text, legend_size) + 7 * um
        if x + span > die.right:
            x, y = die.left, y - row_pitch
        centre = pya.Point(int(x + swatch / 2), int(y + swatch / 2))
        if shape == "diamond":
            top.shapes(target).insert(diamond(centre, swatch / 2 + 300))
        elif shape == "square":
            top.shapes(target).insert(square(centre, swatch / 4))
        else:
            top.shapes(target).insert(square(centre, swatch / 2))
        label(text, x + swatch + 1.5 * um, y, legend_size, halign=pya.Text.HAlignLeft)
        x += span
    y -= row_pitch
legend_bottom = y + row_pitch - 3 * um

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()

# the view draws the last layer in its list on top
for number, fill, frame, pattern in reversed(layer_styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.max_hier()

frame = pya.DBox(die.left / um - 4, legend_bottom / um, die.right / um + 4, label_top / um)
image_height = int(round(image_width * frame.height() / frame.width()))
view.zoom_box(frame)

# oversampled, so that the thin letters come out smooth and the text dots faint
view.save_image_with_options(image, image_width, image_height, 0, 3)
print("units:", ", ".join(f"{unit} {flop_counts[unit]}" for unit in units),
      "| other:", ", ".join(others))
