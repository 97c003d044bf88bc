# Unit picture of the placed design
# Run as: klayout -zz -r flow/unit_picture.py -rd def=DEF -rd out=PNG -rd width=W

import os
import re
import sys
import time

import pya

start = time.time()


def report(message):
    print("unit picture: %s (%.1f s)" % (message, time.time() - start))
    sys.stdout.flush()


def fail(message):
    sys.stderr.write("unit picture: error: %s\n" % message)
    sys.exit(1)


# Read the options
# The name def is a Python keyword, so the DEF path is taken from globals().
def_path = globals().get("def")
out_path = globals().get("out")
if not def_path or not out_path:
    fail("give the DEF and the PNG with -rd def=DEF -rd out=PNG")
image_width = int(globals().get("width", 800))

# Units by instance name, first match wins
# Clock buffers come first, because the tree names some after the bank
# whose gated clock they drive.
units = [
    ("clock tree", "clock", r"clkbuf_|clkload\d+$|ring_clk_delay_buffer\d*$|\w+_clock_buffer$"),
    ("u_header", "header", r"u_header\."),
    ("g_bank[0]", "bank_even", r"g_bank\[0\]\."),
    ("g_bank[1]", "bank_odd", r"g_bank\[1\]\."),
    ("g_bank[2]", "bank_even", r"g_bank\[2\]\."),
    ("g_bank[3]", "bank_odd", r"g_bank\[3\]\."),
    ("g_bank[4]", "bank_even", r"g_bank\[4\]\."),
    ("g_bank[5]", "bank_odd", r"g_bank\[5\]\."),
    ("g_bank[6]", "bank_even", r"g_bank\[6\]\."),
    ("g_bank[7]", "bank_odd", r"g_bank\[7\]\."),
    ("g_rob[*]", "rob", r"g_rob\[\d+\]\."),
    ("u_profiles", "profiles", r"u_profiles\."),
    ("u_ingress", "ingress", r"u_ingress\."),
    ("u_dispatch", "dispatch", r"u_dispatch\."),
    ("u_timebase", "dispatch", r"u_timebase\."),
    ("top level", "dispatch", r"_\d+_$"),
    ("synchronizers", "dispatch", r"u_\w+_(sync|reset_to_\w+)\."),
    ("u_ring_access", "ring", r"u_ring_access\."),
    ("u_ring_node", "ring", r"u_ring_node\."),
    ("scan_en*", "scan", r"scan_en"),
    ("scan ports", "scan", r"scan_out_\d+_buffer$|scan_lockup_\d+$"),
    ("port buffers", "buffers", r"input\d+$|output\d+$|\w+_input$|\w+_out_buffer\d*$"),
    ("repair buffers", "buffers",
     r"(rebuffer|load_slew|hold|remap|split|wire|clone|max_cap|max_length)\d+$"),
]
units = [(unit, group, re.compile(pattern)) for unit, group, pattern in units]

# Legend groups in drawing order, with fill colours
groups = [
    ("header", "header", 0xf28e2b),
    ("bank_even", "banks 0, 2, 4, 6", 0x9ecae9),
    ("bank_odd", "banks 1, 3, 5, 7", 0x4e79a7),
    ("rob", "reorder buffers", 0xe15759),
    ("profiles", "profiles", 0x59a14f),
    ("ingress", "ingress", 0xb07aa1),
    ("dispatch", "dispatch, top level", 0xedc948),
    ("ring", "ring access, node", 0xff9da7),
    ("buffers", "inserted buffers", 0x9c755f),
    ("clock", "clock tree", 0x6e6e6e),
    ("scan", "scan enable tree", 0x000000),
]
group_names = [name for name, label, colour in groups]

# Read the cell sizes
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lef_paths = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef")]
sizes = {}
for path in lef_paths:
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
report("%d cell sizes from %d LEF files" % (len(sizes), len(lef_paths)))

# Read the die, rows, regions and components of the DEF
if not os.path.isfile(def_path):
    fail("no DEF file %s" % def_path)
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
micron = None
die = None
rows = []
regions = {}
components = []
section = None
statement = ""
complete = False
with open(def_path) as def_file:
    for number, line in enumerate(def_file, 1):
        try:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    micron = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in point.findall(line)]
                    die = pya.Box(corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if section == "COMPONENTS":
                    complete = True
                    break
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            if words[0] != "-":
                fail("%s line %d: cannot parse %s entry: %s" % (def_path, number, section, statement.strip()))
            if section == "REGIONS":
                corners = [(int(x), int(y)) for x, y in point.findall(statement)]
                regions[words[1]] = [pya.Box(corners[i][0], corners[i][1], corners[i + 1][0], corners[i + 1][1])
                                     for i in range(0, len(corners), 2)]
            else:
                status = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
                if not status or words[status[0] + 1] != "(":
                    fail("%s line %d: component %s is not placed" % (def_path, number, words[1]))
                i = status[0]
                components.append((words[1].replace("\\", ""), words[2], int(words[i + 2]), int(words[i + 3]),
                                   words[i + 5]))
            statement = ""
        except (IndexError, ValueError):
            fail("%s line %d: cannot parse %s" % (def_path, number, line.strip()))
if micron is None or die is None or not rows or not complete:
    fail("%s has no UNITS, DIEAREA, ROW or complete COMPONENTS section" % def_path)
report("%d components, %d rows and %d regions from %s" % (len(components), len(rows), len(regions), def_path))

# Sort the cells into units
counts = dict((unit, 0) for unit, group, pattern in units)
counts.update(taps=0, fillers=0)
boxes = dict((name, []) for name in group_names)
srams = []
unmatched = []
for name, master, x, y, orientation in components:
    if master not in sizes:
        fail("cell %s of %s has no size in the LEF files" % (master, name))
    width, height = [round(value * micron) for value in sizes[master]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if re.match(r"(TAPCELL|DECAP)", master):
        group = "physical"
        counts["taps"] += 1
    elif master.startswith("FILLER"):
        group = "physical"
        counts["fillers"] += 1
    else:
        group = None
        for unit, unit_group, pattern in units:
            if pattern.match(name):
                group = unit_group
                counts[unit] += 1
                break
    if group is None:
        unmatched.append("%s (%s)" % (name, master))
        continue
    if master.startswith("fakeregfile"):
        bank = re.match(r"g_bank\[(\d+)\]", name)
        if not bank:
            fail("SRAM %s belongs to no bank" % name)
        srams.append((int(bank.group(1)), box))
    elif group != "physical":
        boxes[group].append(box)
if unmatched:
    for entry in unmatched[:10]:
        sys.stderr.write("unit picture: no unit for %s\n" % entry)
    fail("%d of %d cells match no unit, the first ones are listed above" % (len(unmatched), len(components)))

# Print the counts by group and unit
print("%-18s %-16s %7s" % ("group", "unit", "cells"))
for group in group_names:
    for unit, unit_group, pattern in units:
        if unit_group == group and counts[unit]:
            print("%-18s %-16s %7d" % (group, unit, counts[unit]))
for unit in ("taps", "fillers"):
    print("%-18s %-16s %7d" % ("physical", unit, counts[unit]))
print("%-18s %-16s %7d" % ("in the banks", "SRAMs", len(srams)))
print("%-18s %-16s %7d" % ("total", "", len(components)))

# Find the core and the planned strips
# Keep the strip heights in step with flow/floorplan.tcl.
row_ys = sorted(set(y for x, y, count, step in rows))
row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
core = pya.Box(min(x for x, y, count, step in rows), row_ys[0],
               max(x + count * step for x, y, count, step in rows), row_ys[-1] + row_height)
north_strip = 37 * row_height
spine = 63 * row_height
bank_row = (core.height() - north_strip - spine) // 2
strip_lines = [core.bottom + bank_row, core.bottom + bank_row + spine, core.top - north_strip]

layout = pya.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("mtr_units")
text = pya.TextGenerator.default_generator()


def add_text(layer, string, x, y, height):
    region = text.text(string, layout.dbu, height / float(micron))
    top.shapes(layer).insert(region.moved(x, y))


# Draw the cells, with the sparse trees as markers
layers = {}
for number, name in enumerate(group_names):
    layers[name] = layout.layer(number + 1, 0)
    marker = round(1.0 * micron) if name in ("scan", "clock") else 0
    for box in boxes[name]:
        if marker:
            box = pya.Box(box.center().x - marker // 2, box.center().y - marker // 2,
                          box.center().x + marker // 2, box.center().y + marker // 2)
        top.shapes(layers[name]).insert(box)
report("%d cell boxes drawn" % sum(len(boxes[name]) for name in group_names))

# Draw the SRAMs with their bank numbers
sram_layer = layout.layer(20, 0)
sram_text = layout.layer(21, 0)
digit = round(7 * micron)
for bank, box in srams:
    top.shapes(sram_layer).insert(box)
    add_text(sram_text, str(bank), box.center().x - digit * 3 // 8, box.center().y - digit // 2, digit)

# Outline each SRAM pair
pair_layer = layout.layer(22, 0)
pairs = pya.Region([box for bank, box in srams]).sized(round(0.3 * micron)).merged()
for pair in pairs.each():
    members = [(bank, box) for bank, box in srams if pair.bbox().contains(box.center())]
    outline = pya.Box()
    for bank, box in members:
        outline += box
    top.shapes(pair_layer).insert(outline.enlarged(round(0.8 * micron), round(0.8 * micron)))
    corner = outline.p1.to_dtype(layout.dbu)
    report("SRAM pair of banks %s at (%.3f, %.3f) um" % ("/".join(str(bank) for bank, box in sorted(members)),
                                                         corner.x, corner.y))

# Outline the core, the fenced columns and the planned strips
frame_layer = layout.layer(23, 0)
top.shapes(frame_layer).insert(pya.Region(core) - pya.Region(core.enlarged(-1, -1)))
region_layer = layout.layer(24, 0)
for name in sorted(regions):
    for box in regions[name]:
        top.shapes(region_layer).insert(box)
strip_layer = layout.layer(25, 0)
column_width = max([box.width() for boxes_of_region in regions.values() for box in boxes_of_region] + [0])
for y in strip_lines:
    top.shapes(strip_layer).insert(pya.Path([pya.Point(core.left + column_width, y),
                                             pya.Point(core.right - column_width, y)], 0))

# Draw the legend east of the die
legend_text = layout.layer(26, 0)
letter = round(6.5 * micron)
line_pitch = round(11 * micron)
x = die.right + round(8 * micron)
y = die.top - letter
entries = [(layers[name], label) for name, label, colour in groups]
entries.insert(3, (sram_layer, "SRAM, bank number"))
for layer, label in entries:
    top.shapes(layer).insert(pya.Box(x, y, x + letter, y + letter))
    add_text(legend_text, label, x + round(1.6 * letter), y, letter)
    y -= line_pitch
top.shapes(region_layer).insert(pya.Box(x, y, x + letter, y + letter))
add_text(legend_text, "fenced column", x + round(1.6 * letter), y, letter)
y -= line_pitch
top.shapes(strip_layer).insert(pya.Path([pya.Point(x, y + letter // 2), pya.Point(x + letter, y + letter // 2)], 0))
add_text(legend_text, "planned strips", x + round(1.6 * letter), y, letter)
add_text(legend_text, os.path.basename(def_path), x, die.bottom, letter)

# Set the colours
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
# Layers later in the list are drawn on top.
styles = [(layers[name], colour, colour, 0) for name, label, colour in groups]
styles += [(sram_layer, 0x3d3d5c, 0xffffff, 1), (sram_text, 0xffffff, 0xffffff, 0), (pair_layer, None, 0x000000, 2),
           (frame_layer, 0x000000, 0x000000, 0), (region_layer, None, 0xb85c00, 2), (strip_layer, None, 0x404040, 1),
           (legend_text, 0x000000, 0x000000, 0)]
for layer, fill, frame, frame_width in styles:
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.frame_color = frame
    node.width = frame_width
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Save the picture at the requested width
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("oversampling", "2")
view.max_hier()
extent = top.bbox().enlarged(round(2 * micron), round(2 * micron))
image_height = int(round(image_width * extent.height() / float(extent.width())))
view.zoom_box(extent.to_dtype(layout.dbu))
out_dir = os.path.dirname(os.path.abspath(out_path))
if not os.path.isdir(out_dir):
    os.makedirs(out_dir)
view.save_image(out_path, image_width, image_height)
report("wrote %s, %d x %d pixels" % (out_path, image_width, image_height))
