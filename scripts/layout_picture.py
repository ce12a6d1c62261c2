# Floorplan picture of a placed or routed DEF: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd out=PNG
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = ["build/kit/asap7_tech_m7.lef"]
lefs += [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]

# Cells, supply wires and blockages only. Signal routing is left out because at this scale it
# covers the whole core.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs]
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_fills = False
config.produce_special_routing = True
config.special_routing_suffix = ".SPECIAL"
config.produce_blockages = True
config.produce_cell_outlines = True

# The reader warns about every layer left out above
options.warn_level = 0
design = pya.Layout()
design.read(layout, options)
top = design.top_cell()
dbu = design.dbu


def um(value):
    return int(round(value / dbu))


die = pya.Box()
for index in design.layer_indexes():
    if design.get_info(index).name == "OUTLINE":
        for shape in top.shapes(index).each():
            die += shape.bbox()
if die.empty():
    raise RuntimeError("no die area in %s" % layout)

# Picture layers, listed bottom to top
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("apc")
styles = {}


def layer(name, fill, frame=None, pattern=0, width=1, line_style=0):
    index = picture.layer(pya.LayerInfo(len(styles) + 1, 0, name))
    styles[name] = (index, fill, fill if frame is None else frame, pattern, width, line_style)
    return canvas.shapes(index)


bands = layer("M7 bands", 0xfbe6c8)
cells = layer("cells", 0xa9bedb)
band_hatch = layer("M7 band hatch", 0xe8a050, pattern=5)
m5_straps = layer("M5 straps", 0xea8c8c)
m6_straps = layer("M6 straps", 0x78be8c)
macro_boxes = layer("macros", 0x3d4f73, 0x1d2840, width=2)
m7_straps = layer("M7 straps", 0xe08a1e)
band_edges = layer("M7 band edges", 0xd07a10, pattern=1, line_style=3)
die_frame = layer("die", 0x000000, pattern=1, width=2)
spare_marks = layer("spare groups", 0x2ca02c, 0x145214, width=2)
macro_text = layer("macro names", 0xffffff)
plates = layer("plates", 0xffffff, 0x1d2840)
text = layer("text", 0x202020)

# Die outline and the reserved M7 bands
die_frame.insert(die)
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name == "M7.BLK":
        for shape in top.shapes(index).each():
            bands.insert(shape.bbox() & die)
            band_hatch.insert(shape.bbox() & die)
            band_edges.insert(shape.bbox() & die)

# Supply straps on M5 to M7, each drawn as a thin line on its centre. The M1 and M2 rails and the M4
# stubs over the macros are too fine to show.
straps = {"M5": (m5_straps, um(0.09)), "M6": (m6_straps, um(0.09)), "M7": (m7_straps, um(0.2))}
for index in design.layer_indexes():
    name = design.get_info(index).name or ""
    metal = name.split(".")[0]
    if metal not in straps or not name.endswith(".SPECIAL"):
        continue
    shapes, width = straps[metal]
    for polygon in pya.Region(top.shapes(index)).merged().each():
        box = polygon.bbox()
        centre = box.center()
        if box.height() > box.width():
            shapes.insert(pya.Box(centre.x - width // 2, box.bottom, centre.x + width // 2, box.top))
        else:
            shapes.insert(pya.Box(box.left, centre.y - width // 2, box.right, centre.y + width // 2))

# Macros with short names; tag SRAMs hold two ways each
names = [
    (r"g_tag\\?\[(\d+)\\?\]", lambda match: "tags\n%d-%d" % (2 * int(match.group(1)), 2 * int(match.group(1)) + 1)),
    (r"u_age\b", lambda match: "ages"),
    (r"u_pin\b", lambda match: "pins"),
    (r"u_desc\b", lambda match: "descriptors"),
    (r"u_tracker\b", lambda match: "fill tracker"),
]


def short_name(instance_name, master):
    for pattern, label in names:
        match = re.search(pattern, instance_name)
        if match:
            return label(match)
    return master


# Glyphs of the standard font are 0.7 um high on a 0.6 um pitch at magnification 1
generator = pya.TextGenerator.default_generator()
glyph_pitch = 0.6 / 0.7


def write(shapes, string, centre, height, vertical=False):
    lines = string.split("\n")
    region = pya.Region()
    for row, line in enumerate(lines):
        glyphs = generator.text(line, dbu, height / 0.7, False, height * 0.03)
        width = glyphs.bbox().width()
        region += glyphs.moved(-width // 2, um(-row * height * 1.4))
    box = region.bbox()
    region.move(-box.center().x, -box.center().y)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    shapes.insert(region.moved(centre.x, centre.y))


# Placed standard cells as a light fill, which reads as density at this scale; fillers and taps are left out
macros = []
spare_groups = {}
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("fake"):
        macros.append((str(instance.property("name")), master, box))
    elif not box.empty() and not master.startswith(("VIA_", "FILLER", "TAPCELL")):
        cells.insert(box)
        match = re.match(r"(spare_\d+)_", str(instance.property("name")))
        if match:
            spare_groups[match.group(1)] = spare_groups.get(match.group(1), pya.Box()) + box

# Spare groups as squares of 3 um on their centre
for group, box in spare_groups.items():
    centre = box.center()
    mark = pya.Box(centre.x - um(1.5), centre.y - um(1.5), centre.x + um(1.5), centre.y + um(1.5))
    spare_marks.insert(mark)

# A name goes across the macro, along it, or on a plate beside it when the macro is too narrow
label_height = 3.2
for name, master, box in macros:
    macro_boxes.insert(box)
    label = short_name(name, master)
    length = max(len(line) for line in label.split("\n")) * glyph_pitch * label_height
    depth = (1.4 * (label.count("\n") + 1) - 0.4) * label_height
    width = 0.9 * box.width() * dbu
    height = 0.9 * box.height() * dbu
    if length <= width and depth <= height:
        write(macro_text, label, box.center(), label_height)
    elif length <= height and depth <= width:
        write(macro_text, label, box.center(), label_height, vertical=True)
    else:
        centre = pya.Point(box.left - um(length / 2 + 2.0), box.center().y)
        plates.insert(pya.Box(centre.x - um(length / 2 + 1.0), centre.y - um(depth / 2 + 1.0),
                              centre.x + um(length / 2 + 1.0), centre.y + um(depth / 2 + 1.0)))
        write(text, label, centre, label_height)
        # Leader to the macro
        plates.insert(pya.Box(centre.x + um(length / 2 + 1.0), centre.y - um(0.1), box.left, centre.y + um(0.1)))

# Legend under the die
entries = [
    ("box", cells, "standard cells"),
    ("box", macro_boxes, "macro"),
    ("band", bands, "reserved M7 band"),
    ("vertical", m5_straps, "M5"),
    ("horizontal", m6_straps, "M6"),
    ("vertical", m7_straps, "M7 straps"),
]
if spare_groups:
    entries.append(("box", spare_marks, "spare group"))
legend_height = 3.0
x = die.left + um(1.0)
y = die.bottom - um(5.0)
for kind, shapes, caption in entries:
    swatch = pya.Box(x, y - um(1.6), x + um(3.2), y + um(1.6))
    if kind == "vertical":
        shapes.insert(pya.Box(swatch.center().x - um(0.3), swatch.bottom, swatch.center().x + um(0.3), swatch.top))
    elif kind == "horizontal":
        shapes.insert(pya.Box(swatch.left, swatch.center().y - um(0.3), swatch.right, swatch.center().y + um(0.3)))
    else:
        shapes.insert(swatch)
    if kind == "band":
        band_hatch.insert(swatch)
        band_edges.insert(swatch)
    x = swatch.right + um(1.2)
    glyphs = generator.text(caption, dbu, legend_height / 0.7, False, legend_height * 0.03)
    text.insert(glyphs.moved(x, y - um(legend_height / 2)))
    x += glyphs.bbox().width() + um(4.0)

# Render
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, (index, fill, frame, pattern, width, line_style) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % picture.get_info(index).layer
    props.name = name
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    props.line_style = line_style
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = canvas.bbox().enlarged(um(1.5), um(1.5))
view.save_image_with_options(out, 1200, int(round(1200.0 * frame.height() / frame.width())), 0, 2, 0,
                             pya.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu), False)
