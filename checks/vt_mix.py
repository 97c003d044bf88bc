#!/usr/bin/env python3
# Cell count by threshold flavour

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ASSIGN_CELL, CheckError, Netlist  # noqa: E402

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
SLVT_MOST = 35.0
RVT_LEAST = 30.0


def say(message):
    print(f"vt_mix: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by threshold flavour")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--targets", action="store_true", help="hold the counts to the leakage-recovery targets")
    arguments = parser.parse_args()
    start = time.time()

    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)

    # Sort the instances by the flavour at the end of the cell name
    counts = {flavour: 0 for flavour, name in FLAVOURS}
    physical = 0
    macros = {}
    for instance in netlist.instances.values():
        if instance.cell == ASSIGN_CELL:
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", instance.cell)
        if match and not instance.pins:
            # Fill, tap and decap cells have no pins in the netlist and are left out of the mix
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            macros[instance.cell] = macros.get(instance.cell, 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells found")

    # Report
    say(f"{'flavour':8} {'cells':>8} {'share':>7}")
    shares = {}
    for flavour, name in FLAVOURS:
        shares[name] = 100.0 * counts[flavour] / total
        say(f"{name:8} {counts[flavour]:8d} {shares[name]:6.1f}%")
    say(f"{'total':8} {total:8d}")
    others = ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())) or "none"
    say(f"left out: {physical} fill, tap and decap cells; other cells: {others}")

    elapsed = time.time() - start
    if not arguments.targets:
        say(f"PASS, counted {total} cells of {arguments.netlist}; targets not applied ({elapsed:.0f} s)")
        return 0
    failures = []
    if shares["SLVT"] > SLVT_MOST:
        failures.append(f"SLVT {shares['SLVT']:.1f}% is above {SLVT_MOST:.0f}%")
    if shares["RVT"] < RVT_LEAST:
        failures.append(f"RVT {shares['RVT']:.1f}% is below {RVT_LEAST:.0f}%")
    if failures:
        say(f"FAIL, {' and '.join(failures)} on {arguments.netlist}")
        return 1
    say(f"PASS, SLVT {shares['SLVT']:.1f}% (at most {SLVT_MOST:.0f}%) and RVT {shares['RVT']:.1f}% "
        f"(at least {RVT_LEAST:.0f}%) on {arguments.netlist}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"error: {error}")
        say("FAIL, the check could not run to the end")
        sys.exit(1)
