# Picture of an ECO's new cells
# Run as: klayout -zz -r flow/eco_picture.py -rd start=DEF -rd final=DEF -rd out=PNG -rd width=W

import os
import re
import sys

import pya


def report(message):
    print("eco picture: %s" % message)
    sys.stdout.flush()


def fail(message):
    sys.stderr.write("eco picture: error: %s\n" % message)
    sys.exit(1)


start_path = globals().get("start")
final_path = globals().get("final")
out_path = globals().get("out")
if not start_path or not final_path or not out_path:
    fail("give -rd start=DEF -rd final=DEF -rd out=PNG")
image_width = int(globals().get("width", 800))

# Read the cell sizes
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
sizes = {}
for name in ("asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_128x64.lef"):
    path = os.path.join(platform, "lef", name)
    if not os.path.isfile(path):
        fail("no LEF file %s" % path)
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


# Read the placed components of a DEF
def read_components(path):
    if not os.path.isfile(path):
        fail("no DEF file %s" % path)
    micron = None
    components = {}
    inside = False
    complete = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    micron = int(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[0] == "END" and words[1] == "COMPONENTS":
                complete = True
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            status = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if words[0] != "-" or not status:
                fail("%s: cannot read component %s" % (path, " ".join(words[:3])))
            i = status[0]
            components[words[1].replace("\\", "")] = (words[2], int(words[i + 2]), int(words[i + 3]), words[i + 5])
    if micron is None or not complete:
        fail("%s has no UNITS or complete COMPONENTS section" % path)
    report("%d components from %s" % (len(components), path))
    return micron, components


micron, start = read_components(start_path)
final_micron, final = read_components(final_path)
if final_micron != micron:
    fail("the DEFs have different units")

# Sort the final cells
kinds = {"start": [], "swapped": [], "patch": [], "repair": [], "flop": []}
for name, (master, x, y, orientation) in final.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master not in sizes:
        fail("cell %s of %s has no size" % (master, name))
    width, height = [round(value * micron) for value in sizes[master]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if name in start:
        kinds["swapped" if start[name][0] != master else "start"].append(box)
    elif master.startswith("SDF"):
        kinds["flop"].append(box)
    elif "tick_period_patch" in name:
        kinds["patch"].append(box)
    else:
        kinds["repair"].append(box)
new_boxes = kinds["patch"] + kinds["repair"] + kinds["flop"]
if not new_boxes:
    fail("no new cells in %s" % final_path)
for kind in kinds:
    report("%s cells: %d" % (kind, len(kinds[kind])))

# Draw the cells around the new ones
extent = pya.Box()
for box in new_boxes:
    extent += box
extent = extent.enlarged(round(4 * micron), round(4 * micron))
layout = pya.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("eco")
colours = {"start": 0xd9d9d9, "swapped": 0x4e79a7, "repair": 0xf28e2b, "patch": 0xe15759, "flop": 0x7b1f1f}
layers = {}
for number, kind in enumerate(("start", "swapped", "repair", "patch", "flop")):
    layers[kind] = layout.layer(number + 1, 0)
    for box in kinds[kind]:
        if box.overlaps(extent):
            top.shapes(layers[kind]).insert(box & extent)
report("crop (%.1f, %.1f) to (%.1f, %.1f) um" % (extent.left / micron, extent.bottom / micron,
                                                 extent.right / micron, extent.top / micron))

# Label the picture
text = pya.TextGenerator.default_generator()
label_layer = layout.layer(10, 0)
letter = extent.height() // 30
labels = [("start cell", "start"), ("start cell, other flavour", "swapped"), ("patch logic", "patch"),
          ("patch flop", "flop"), ("repair buffer", "repair")]
y = extent.top - letter * 2
for label, kind in labels:
    x = extent.right + letter
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + letter, y + letter))
    top.shapes(label_layer).insert(text.text(label, layout.dbu, letter / float(micron)).moved(x + letter * 2, y))
    y -= letter * 2
extent += pya.Box(extent.right, extent.bottom, extent.right + letter * 20, extent.top)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind in ("start", "swapped", "repair", "patch", "flop"):
    info = layout.get_info(layers[kind])
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
info = layout.get_info(label_layer)
node = pya.LayerPropertiesNode()
node.source = "%d/%d@1" % (info.layer, info.datatype)
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(extent.to_dtype(layout.dbu))
image_height = int(round(image_width * extent.height() / float(extent.width())))
view.save_image(out_path, image_width, image_height)
report("wrote %s, %d x %d pixels" % (out_path, image_width, image_height))
