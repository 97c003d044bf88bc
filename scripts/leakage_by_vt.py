#!/usr/bin/env python3
"""Leakage by threshold voltage"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
DEFAULT_LIBS = [f"{LIB_DIR}/*_TT_*.lib*", f"{LIB_DIR}/fakeregfile_128x64.lib"]
FLAVOURS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
UNITS_NW = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6, "W": 1e9}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    sys.exit(f"leakage_by_vt: {message}")


def flavour_of(cell):
    for suffix, flavour in FLAVOURS:
        if re.search(rf"_ASAP7_75t{suffix}$", cell):
            return flavour
    return "other"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, leakage):
    """Add each cell's leakage in nW, as cell_leakage_power or else the mean over its states."""
    scale = None
    depth = 0
    cell = None
    states = None
    group_when = None
    group_value = None
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("//")[0].strip()
            if depth == 1 and text.startswith("leakage_power_unit"):
                match = re.match(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([pnum]?W)\s*"?\s*;', text)
                if not match:
                    fail(f"{path}:{number}: cannot read {text}")
                scale = float(match.group(1)) * UNITS_NW[match.group(2)]
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = match.group(1)
                    states = defaultdict(float)
                    fixed = None
            if cell and depth == 2:
                if text.startswith("cell_leakage_power"):
                    match = re.match(r"cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", text)
                    if not match:
                        fail(f"{path}:{number}: cannot read {text}")
                    fixed = float(match.group(1))
                if re.match(r"leakage_power\s*\(", text):
                    group_when, group_value = "", None
            if cell and depth == 3 and group_when is not None:
                if text.startswith("value"):
                    match = re.match(r"value\s*:\s*\"?([-\d.eE+]+)\"?\s*;", text)
                    if not match:
                        fail(f"{path}:{number}: cannot read {text}")
                    group_value = float(match.group(1))
                elif text.startswith("when"):
                    group_when = text
            depth += text.count("{") - text.count("}")
            if group_when is not None and depth == 2:
                if group_value is None:
                    fail(f"{path}:{number}: leakage group of {cell} without a value")
                states[group_when] += group_value
                group_when = None
            if cell and depth == 1:
                if fixed is None and not states:
                    fail(f"{path}: cell {cell} has no leakage")
                if scale is None:
                    fail(f"{path}: no leakage_power_unit before cell {cell}")
                value = fixed if fixed is not None else sum(states.values()) / len(states)
                leakage.setdefault(cell, value * scale)
                cell = None


def read_netlist(path):
    """Count the instances of each cell in a flat gate netlist."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    counts = Counter()
    for statement in text.split(";"):
        statement = re.sub(r"^(\s*endmodule\b)+", "", statement).strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if not match:
            fail(f"{path}: cannot read statement {statement[:80]!r}")
        counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist, such as 6_final.v")
    parser.add_argument("--lib", action="append", help="Liberty file or pattern; default the kit's TT files and the SRAM")
    args = parser.parse_args()

    paths = []
    for pattern in args.lib or DEFAULT_LIBS:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        paths += found
    leakage = {}
    for path in paths:
        read_liberty(path, leakage)
    print(f"Read {len(leakage)} cells from {len(paths)} Liberty files", flush=True)

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    counts = read_netlist(args.netlist)
    print(f"Read {sum(counts.values())} instances of {len(counts)} cells from {args.netlist}", flush=True)
    missing = sorted(cell for cell in counts if cell not in leakage)
    if missing:
        fail(f"{len(missing)} cells are in no Liberty file: {' '.join(missing[:10])}")

    cells = Counter()
    power = Counter()
    for cell, count in counts.items():
        cells[flavour_of(cell)] += count
        power[flavour_of(cell)] += count * leakage[cell]
    total = sum(cells.values())
    print(f"{'Flavour':<8} {'Cells':>8} {'Share':>7} {'Leakage (uW)':>13}")
    for flavour in ["SLVT", "LVT", "RVT", "other"]:
        print(f"{flavour:<8} {cells[flavour]:>8} {100 * cells[flavour] / total:>6.1f}% {power[flavour] / 1e3:>13.3f}")
    print(f"{'total':<8} {total:>8} {100.0:>6.1f}% {sum(power.values()) / 1e3:>13.3f}")


if __name__ == "__main__":
    main()
