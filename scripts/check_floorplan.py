#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
KEEP_OUT_UM = 2.0
SPINE_GAP_UM = 25.0
PAIR_GAP_UM = 0.1
COLUMN_UM = 4.0
CHAINS = 16
CHAIN_SPREAD = 0.10
SIGNAL_LAYERS = "M2-M7"
POWER_LAYERS = ("M8", "M9")
SRAM = "fakeregfile_128x64"

PIN_SIDES = [
    (r"^hdr_in_", "west"),
    (r"^hdr_out_", "east"),
    (r"^(req|rsp)\d_", "north"),
    (r"^(ring_|scan_|clk$|rst_n$)", "south"),
]


def read_lef_sizes(flow_home):
    sizes = {}
    classes = {}
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    files.append(os.path.join(lef_dir, SRAM + ".lef"))
    for path in files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    design = {
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": defaultdict(set),
        "net_layers": defaultdict(set),
    }
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(
                        (int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            entry.extend(words)
            if words[-1] != ";":
                continue
            store_entry(design, section, entry)
            entry = []
    return design


def store_entry(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        if status:
            at = words.index(status)
            design["components"][name] = (words[2], int(words[at + 2]), int(words[at + 3]),
                                          words[at + 5])
        else:
            design["components"][name] = (words[2], None, None, None)
    elif section == "PINS":
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        status = next((word for word in words if word in ("PLACED", "FIXED")), None)
        location = None
        if status:
            at = words.index(status)
            location = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][name] = (use, layers, location)
    elif section == "NETS":
        # Connections stand before the first option; the points of routed wires after it are no pins
        pins = []
        options = words.index("+") if "+" in words else len(words)
        for i, word in enumerate(words[:options]):
            if word == "(" and i + 2 < options:
                pins.append((words[i + 1], words[i + 2]))
        design["nets"][name] = pins
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                design["net_layers"][words[i + 1]].add(name)
    elif section == "SPECIALNETS":
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                design["special_layers"][words[i + 1]].add(name)


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_shapes_def(path):
    """Each pin's shapes from a DEF's PINS section, as (layer, x1, y1, x2, y2) in nm from the die origin."""
    dbu = None
    shapes = defaultdict(set)
    section = False
    entry = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "PINS":
                section = True
            elif section and words[:2] == ["END", "PINS"]:
                break
            elif section:
                entry.extend(words)
                if words[-1] == ";":
                    store_pin_shapes(shapes, entry, dbu)
                    entry = []
    return shapes


def store_pin_shapes(shapes, words, dbu):
    name = words[1]
    ports = []
    current = None
    i = 0
    while i < len(words):
        word = words[i]
        if word == "PORT" or (word == "LAYER" and current is None):
            current = {"rects": [], "at": None}
            ports.append(current)
        if word == "LAYER":
            numbers = [int(value) for value in words[i + 2:i + 10] if re.fullmatch(r"-?\d+", value)][:4]
            current["rects"].append((words[i + 1], numbers))
        elif word in ("PLACED", "FIXED", "COVER") and current is not None:
            current["at"] = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        i += 1
    scale = 1000.0 / dbu
    for port in ports:
        if port["at"] is None:
            continue
        x, y, orientation = port["at"]
        turn = ORIENTATIONS[orientation]
        for layer, (a, b, c, d) in port["rects"]:
            (p, q), (r, t) = turn(a, b), turn(c, d)
            shapes[name].add((layer, round((x + min(p, r)) * scale), round((y + min(q, t)) * scale),
                              round((x + max(p, r)) * scale), round((y + max(q, t)) * scale)))


def pin_shapes_lef(path):
    """Each pin's port shapes from an abstract LEF, as (layer, x1, y1, x2, y2) in nm from the origin."""
    shapes = defaultdict(set)
    pin = None
    in_port = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                shapes[pin].add((layer, x1, y1, x2, y2))
            elif pin and words[0] == "END" and in_port and len(words) == 1:
                in_port = False
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
    return shapes


def compare_pins(report, design_path, reference_path):
    design = pin_shapes_def(design_path)
    reference = (pin_shapes_lef if reference_path.endswith(".lef") else pin_shapes_def)(reference_path)
    if not reference:
        report.item(False, "pins against the released outline", f"no pins read from {reference_path}")
        return
    signal = [name for name in reference if name not in ("VDD", "VSS")]
    moved = sorted(name for name in signal if design.get(name) != reference[name])
    extra = sorted(set(design) - set(reference))
    report.item(not moved and not extra, "signal pins against the released outline",
                f"{len(signal) - len(moved)} of {len(signal)} pins of {os.path.basename(reference_path)} "
                f"on the same layer and shape, {len(extra)} pins that it lacks"
                + ("" if not moved else "; moved: " + ", ".join(moved[:4]))
                + ("" if not extra else "; not released: " + ", ".join(extra[:4])))
    faults = []
    for net in ("VDD", "VSS"):
        ours, theirs = design.get(net, set()), reference.get(net, set())
        if ours != theirs:
            faults.append(f"{net} {len(theirs - ours)} released shapes missing, {len(ours - theirs)} added")
    report.item(not faults and "VDD" in reference and "VSS" in reference, "supply pins against the released outline",
                f"VDD {len(reference.get('VDD', ()))} and VSS {len(reference.get('VSS', ()))} shapes of "
                f"{os.path.basename(reference_path)}" + ("" if not faults else "; " + "; ".join(faults)))


def compare_macros(report, design, reference_path):
    reference = read_def(reference_path)
    faults = []
    for name in sorted(set(srams(design)) | set(srams(reference))):
        ours = design["components"].get(name)
        theirs = reference["components"].get(name)
        if ours is None or theirs is None or ours[1:] != theirs[1:]:
            faults.append(f"{name} at {ours[1:] if ours else None}, released {theirs[1:] if theirs else None}")
    report.item(not faults and srams(reference), "SRAM places against the released floorplan",
                f"{len(srams(reference))} SRAMs of {os.path.basename(reference_path)}, {len(faults)} moved or turned"
                + ("" if not faults else "; " + "; ".join(faults[:4])))


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def core_box(design):
    x1 = min(row[0] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    return x1, y1, x2, y2_of_rows(design)


def y2_of_rows(design):
    return max(row[1] for row in design["rows"]) + design["row_height"]


def cell_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(design, location):
    x, y = location
    x1, y1, x2, y2 = design["die"]
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get)


def check_outline(report, design):
    x1, y1, x2, y2 = design["die"]
    aspect = (y2 - y1) / (x2 - x1)
    report.item(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline",
                f"{(x2 - x1) / design['dbu']:.3f} x {(y2 - y1) / design['dbu']:.3f} um, "
                f"{aspect:.4f} high to 1 wide (target {ASPECT} +- {ASPECT_TOLERANCE})")


def utilization(design, sizes, classes):
    area = 0.0
    for master, *_ in design["components"].values():
        if any(kind in classes.get(master, "") for kind in ("WELLTAP", "SPACER")) or master not in sizes:
            continue
        width, height = sizes[master]
        area += width * height
    x1, y1, x2, y2 = core_box(design)
    dbu = design["dbu"]
    return area / ((x2 - x1) * (y2 - y1) / dbu / dbu)


def check_utilization(report, floorplan, placed, sizes, classes, most=None):
    start = utilization(floorplan, sizes, classes)
    if most is None:
        ok = abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE
        target = f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points"
    else:
        ok = start <= most
        target = f"at most {100 * most:.0f}% in the released outline"
    report.item(ok, "utilization",
                f"{100 * start:.2f}% of the core at the floorplan, scan flops and SRAMs counted "
                f"({target}); {100 * utilization(placed, sizes, classes):.2f}% after placement")


def srams(design):
    return sorted(name for name, value in design["components"].items() if value[0] == SRAM)


def check_keep_outs(report, design, sizes):
    margin = round(KEEP_OUT_UM * design["dbu"])
    row_height = design["row_height"]
    halos = []
    for name in srams(design):
        x1, y1, x2, y2 = cell_box(design, sizes, name)
        halos.append((name, (x1 - margin, y1 - margin, x2 + margin, y2 + margin)))
    rows_inside = 0
    for x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + row_height)
        rows_inside += sum(overlaps(row, halo) for _, halo in halos)
    cells_inside = 0
    for name, (master, *_rest) in design["components"].items():
        if master == SRAM or master not in sizes or design["components"][name][1] is None:
            continue
        box = cell_box(design, sizes, name)
        cells_inside += sum(overlaps(box, halo) for _, halo in halos)
    report.item(rows_inside == 0 and cells_inside == 0 and len(halos) == 8, "keep-outs",
                f"{len(halos)} SRAMs, {rows_inside} rows and {cells_inside} cells within "
                f"{KEEP_OUT_UM} um of one")


def check_macros(report, design, sizes):
    boxes = {name: cell_box(design, sizes, name) for name in srams(design)}
    x1, y1, x2, y2 = design["die"]
    outside = [name for name, box in boxes.items()
               if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2]
    names = sorted(boxes)
    crossing = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if overlaps(boxes[a], boxes[b])]
    report.item(not outside and not crossing, "macro legality",
                f"{len(outside)} SRAMs outside the die, {len(crossing)} overlapping pairs")

    # Pairs back to back, R0 west and MY east, pins facing out
    rows = defaultdict(list)
    for name, box in boxes.items():
        rows[box[1]].append((box[0], name))
    faults = []
    for y, members in rows.items():
        members.sort()
        if len(members) % 2:
            faults.append(f"odd row at y {y / design['dbu']:.2f}")
            continue
        for (west_x, west), (east_x, east) in zip(members[0::2], members[1::2]):
            west_orient = design["components"][west][3]
            east_orient = design["components"][east][3]
            gap = (boxes[east][0] - boxes[west][2]) / design["dbu"]
            if west_orient != "N" or east_orient != "FN" or not 0 <= gap <= PAIR_GAP_UM:
                faults.append(f"{west} {west_orient} | {east} {east_orient} gap {gap:.3f} um")
    bands = sorted(rows)
    spine = None
    if len(bands) == 2:
        height = max(box[3] - box[1] for box in boxes.values())
        spine = (bands[1] - (bands[0] + height)) / design["dbu"]
        if not 0 < spine <= SPINE_GAP_UM:
            faults.append(f"SRAM bands {spine:.2f} um apart")
    else:
        faults.append(f"{len(bands)} SRAM bands")
    report.item(not faults, "macro orientation",
                "pairs R0 | MY back to back, pins facing their bank logic, bands "
                f"{spine if spine is None else round(spine, 2)} um apart across the spine"
                + ("" if not faults else "; " + "; ".join(faults[:4])))


def check_pins(report, design):
    wrong = []
    unplaced = []
    counted = 0
    for name, (use, layers, location) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            unplaced.append(name)
            continue
        for pattern, side in PIN_SIDES:
            if re.search(pattern, name):
                counted += 1
                if side_of(design, location) != side:
                    wrong.append(f"{name} on the {side_of(design, location)} edge, not {side}")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
    report.item(not wrong and not unplaced, "pin sides",
                f"{counted} pins checked, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced"
                + ("" if not wrong else "; " + "; ".join(wrong[:4])))

    # Header bits in order along their edges
    for prefix in ("hdr_in_data", "hdr_out_data"):
        heights = []
        for name, (_, _, location) in design["pins"].items():
            match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
            if match and location:
                heights.append((int(match.group(1)), location[1]))
        heights.sort()
        ordered = all(a[1] < b[1] for a, b in zip(heights, heights[1:]))
        report.item(ordered and len(heights) == 512, f"{prefix} order",
                    f"{len(heights)} bits, {'rising' if ordered else 'not rising'} with the bit index")


def check_header_columns(report, design, sizes):
    x1, _, x2, _ = core_box(design)
    column = round(COLUMN_UM * design["dbu"])
    row_height = design["row_height"]
    misses = []
    counted = 0
    for name, (master, x, y, _) in design["components"].items():
        match = re.fullmatch(r"u_header\.stage([12])_(data\\\[(\d+)\\\]|valid)\$\S*", name)
        if not match:
            continue
        counted += 1
        stage, bit = match.group(1), match.group(3)
        box = cell_box(design, sizes, name)
        inside = box[0] >= x1 and box[2] <= x1 + column if stage == "1" else \
            box[0] >= x2 - column and box[2] <= x2
        pin = f"hdr_in_{'data[' + bit + ']' if bit else 'valid'}" if stage == "1" else \
            f"hdr_out_{'data[' + bit + ']' if bit else 'valid'}"
        location = design["pins"].get(pin, (None, None, None))[2]
        in_row = location is not None and y <= location[1] < y + row_height
        if not inside or not in_row:
            misses.append(name)
    report.item(counted == 1026 and not misses, "header columns",
                f"{counted} stage flops, {len(misses)} outside their column or off their pin's row"
                + ("" if not misses else "; " + ", ".join(misses[:3])))


def check_chains(report, design):
    components = design["components"]
    output_of = {}
    loads_of = defaultdict(list)
    port_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                output_of[(owner, pin)] = net
            else:
                loads_of[net].append((owner, pin))

    def next_links(net, end, depth=0, inverted=False):
        # Follow buffers and pairs of inverters, which repair may add, to the next scan input, lockup latch
        # or port
        links = []
        for owner, pin in loads_of.get(net, []):
            master = components[owner][0]
            if (pin == "SI" or (pin == "D" and master.startswith("DLL"))) and not inverted:
                links.append((owner, output_of.get((owner, "QN" if pin == "SI" else "Q"))))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV")) and depth < 8:
                flipped = inverted != master.startswith("INV")
                after = output_of.get((owner, "Y"))
                if after == end and not flipped:
                    links.append((owner, end))
                elif after is not None:
                    links.extend(next_links(after, end, depth + 1, flipped))
        return links

    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    lengths = []
    broken = []
    seen = set()
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        while net is not None and net != end:
            links = next_links(net, end)
            if len(links) != 1 or links[0][0] in seen:
                break
            owner, net = links[0]
            seen.add(owner)
            length += owner in scan_flops
        if end is None or net != end:
            broken.append(chain)
        lengths.append(length)
    print(f"check_floorplan: chain lengths {lengths}", flush=True)
    if broken:
        report.item(False, "scan chains", f"chains {broken} do not run from scan_in to scan_out")
        return
    stitched = sum(lengths)
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.item(spread <= CHAIN_SPREAD and stitched == len(scan_flops), "scan chains",
                f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}% apart, "
                f"limit {100 * CHAIN_SPREAD:.0f}%), {stitched} of {len(scan_flops)} scan flops stitched")


def check_layers(report, design, flow_dir):
    text = ""
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            text += script.read()
    signal = set(re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text))
    grid_pins = set(re.findall(r"define_pdn_grid\b[^\n]*-pins\s+(\S+)", text))
    straps = set(re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+(\S+)", text))
    settings_ok = signal == {SIGNAL_LAYERS} and grid_pins == {"M9"} and set(POWER_LAYERS) <= straps
    allowed = {f"M{index}" for index in range(2, 8)}
    signal_pins = [name for name, (use, layers, _) in design["pins"].items()
                   if use not in ("POWER", "GROUND") and not set(layers) <= allowed]
    supply_pins = [name for name, (use, layers, _) in design["pins"].items()
                   if use in ("POWER", "GROUND") and set(layers) != {"M9"}]
    signal_wires = sorted(layer for layer in design["net_layers"] if layer not in allowed | {"M1"})
    power_only = all(nets <= {"VDD", "VSS"} for layer, nets in design["special_layers"].items()
                     if layer in POWER_LAYERS)
    report.item(settings_ok and not signal_pins and not supply_pins and not signal_wires and power_only,
                "routing layers",
                f"signals on {', '.join(sorted(signal)) or 'none'}, grid pins on "
                f"{', '.join(sorted(grid_pins)) or 'none'}, straps on {', '.join(sorted(straps))}; "
                f"{len(signal_pins)} signal pins and {len(signal_wires)} signal layers above M7, "
                f"{len(supply_pins)} supply pins off M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--most-utilization", type=float,
                        help="for a grade in the released outline: the highest utilization at the floorplan, "
                             "in place of the sizing target")
    parser.add_argument("--reference", action="append", default=[],
                        help="released LEF or DEF whose signal and supply pins the placed design must equal; "
                             "a DEF's SRAM places and orientations as well")
    args = parser.parse_args()

    print(f"check_floorplan: reading cell sizes from {args.flow_home}", flush=True)
    sizes, classes = read_lef_sizes(args.flow_home)
    print(f"check_floorplan: reading {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan)
    print(f"check_floorplan: reading {args.placed}", flush=True)
    placed = read_def(args.placed)
    row_height = round(sizes["TAPCELL_ASAP7_75t_R"][1] * placed["dbu"])
    floorplan["row_height"] = row_height
    placed["row_height"] = row_height

    report = Report()
    check_outline(report, placed)
    check_utilization(report, floorplan, placed, sizes, classes, args.most_utilization)
    check_keep_outs(report, placed, sizes)
    check_macros(report, placed, sizes)
    check_pins(report, placed)
    check_header_columns(report, placed, sizes)
    check_chains(report, placed)
    check_layers(report, placed, args.flow)
    for reference in args.reference:
        print(f"check_floorplan: comparing with {reference}", flush=True)
        compare_pins(report, args.placed, reference)
        if not reference.endswith(".lef"):
            compare_macros(report, placed, reference)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
