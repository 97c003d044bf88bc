#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, evaluate, parse_function, read_liberty  # noqa: E402

FLAVOURS = ("R", "L", "SL")


def say(message):
    print(f"scan_shift: {message}", flush=True)


def shift_inversion(cell):
    """Return 1 when a scan flop's output is the complement of its SI while SE is high"""
    state, state_complement = cell.state
    next_state = parse_function(cell.attributes["next_state"])
    output = cell.outputs()[0]
    output_function = parse_function(cell.functions[output])
    results = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            value = evaluate(next_state, {"SE": 1, "SI": scan_in, "D": data})
            out = evaluate(output_function, {state: value, state_complement: 1 - value})
            results.add((scan_in, out))
    if results == {(0, 0), (1, 1)}:
        return 0
    if results == {(0, 1), (1, 0)}:
        return 1
    raise CheckError(f"{cell.name} does not pass SI to its output while SE is high")


def latch_inversion(cell):
    state, state_complement = cell.state
    data_in = parse_function(cell.attributes["data_in"])
    output = cell.outputs()[0]
    output_function = parse_function(cell.functions[output])
    inputs = cell.inputs()
    results = set()
    for data in (0, 1):
        value = evaluate(data_in, {pin: data for pin in inputs})
        results.add(evaluate(output_function, {state: value, state_complement: 1 - value}) ^ data)
    if len(results) != 1:
        raise CheckError(f"{cell.name} is not a plain latch")
    return results.pop()


def clock_root(netlist, net):
    """Follow a clock net back through buffers, inverters and clock gates to its port"""
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver, pin = netlist.drivers.get(net, (None, None))
        if driver is None:
            return pin, inverted
        kind = netlist.buffer_kind(driver)
        cell = netlist.cell_of(driver)
        if kind is not None:
            inverted ^= kind == "inverter"
            net = netlist.net(driver, cell.inputs()[0] if cell else "A")
        elif cell is not None and cell.clock_gate:
            net = netlist.net(driver, "CLK")
        else:
            return None, inverted
    return None, inverted


def trace_chain(netlist, chain):
    """Walk from scan_out back to scan_in and return the elements in shift order with the parity"""
    elements = []
    parity = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in netlist.drivers:
            raise CheckError(f"chain {chain} is open: net {net} has no driver")
        driver, pin = netlist.drivers[net]
        if driver is None:
            if pin == f"scan_in[{chain}]":
                break
            raise CheckError(f"chain {chain} starts at {pin}, not at scan_in[{chain}]")
        kind = netlist.buffer_kind(driver)
        cell = netlist.cell_of(driver)
        if kind is not None:
            parity ^= kind == "inverter"
            net = netlist.net(driver, cell.inputs()[0] if cell else "A")
        elif cell is not None and cell.sequential == "ff" and "SI" in cell.pins:
            parity ^= shift_inversion(cell)
            elements.append((driver, "flop"))
            net = netlist.net(driver, "SI")
        elif cell is not None and cell.sequential == "latch":
            parity ^= latch_inversion(cell)
            elements.append((driver, "latch"))
            net = netlist.net(driver, "D")
        else:
            cell_name = netlist.instances[driver].cell
            raise CheckError(f"chain {chain} is broken at net {net}, driven by {driver} ({cell_name})")
        if net is None:
            raise CheckError(f"chain {chain} is open at {driver}")
    elements.reverse()
    return elements, parity


def check_lockup(netlist, chain, elements):
    """Every change of clock along a chain must pass a latch open in the low phase of the launching clock"""
    previous_root = None
    latch_since = None
    notes = []
    for name, kind in elements:
        instance = netlist.instances[name]
        root, inverted = clock_root(netlist, instance.pins["CLK"][0])
        if root is None:
            raise CheckError(f"chain {chain}: the clock of {name} does not come from a port")
        if kind == "latch":
            cell = netlist.cell_of(name)
            enable = parse_function(cell.attributes["enable"])
            low_phase = evaluate(enable, {"CLK": 0}) == 1 and evaluate(enable, {"CLK": 1}) == 0
            if root != previous_root or inverted or not low_phase:
                raise CheckError(f"chain {chain}: latch {name} is not open in the low phase of {previous_root}")
            latch_since = name
            continue
        if inverted:
            raise CheckError(f"chain {chain}: {name} is clocked on the falling edge of {root}")
        if previous_root is not None and root != previous_root:
            if latch_since is None:
                raise CheckError(f"chain {chain}: {name} on {root} follows a flop on {previous_root} "
                                 "without a lockup latch")
            notes.append(f"{previous_root} to {root} through {latch_since}")
        previous_root = root
        latch_since = None
    return notes


def read_listing(path):
    listing = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            name = re.sub(r"\\(.)", r"\1", words[1])
            listing.setdefault(int(words[0]), []).append(name)
    return listing


def write_cell_models(kit_dir, out_dir):
    """Copy the kit's RVT models under the LVT and SLVT names, which have the same logic"""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError(f"no cell models in {kit_dir}")
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for source in sources:
        with open(source) as model:
            text = model.read()
        for flavour in FLAVOURS:
            path = os.path.join(out_dir, f"{os.path.basename(source)[:-2]}_{flavour}.v")
            with open(path, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(path)
    return written


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", source.read(), flags=re.M))
    return names


def write_chain_package(path, lengths, inversions):
    with open(path, "w") as package:
        package.write("// Scan chains of the netlist under test\n\n")
        package.write("package scan_chains_pkg;\n\n")
        package.write(f"  localparam int CHAINS = {len(lengths)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n\n")
        package.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written by the layout flow")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell Verilog")
    parser.add_argument("--models", nargs="*", default=[], help="further models, the SRAM's among them")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads OUT/files.f")
    arguments = parser.parse_args()

    failures = []
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the inputs
    say(f"reading the cell library ({len(arguments.liberty)} Liberty files)")
    library = read_liberty(arguments.liberty)
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, library)
    if "scan_out" not in netlist.vectors or "scan_in" not in netlist.vectors:
        raise CheckError("the netlist has no scan_in and scan_out buses")
    chains = len(netlist.bits("scan_out"))
    listing = read_listing(arguments.chains)
    say(f"{len(netlist.instances)} instances, {chains} scan outputs, {len(listing)} chains listed by the flow")

    # Trace every chain in the netlist
    lengths = []
    inversions = []
    on_chain = {}
    for chain in range(chains):
        try:
            elements, parity = trace_chain(netlist, chain)
            notes = check_lockup(netlist, chain, elements)
        except CheckError as error:
            failures.append(str(error))
            say(f"chain {chain}: {error}")
            lengths.append(0)
            inversions.append(0)
            continue
        flops = [name for name, kind in elements if kind == "flop"]
        for name, kind in elements:
            if name in on_chain:
                failures.append(f"{name} is on chains {on_chain[name]} and {chain}")
            on_chain[name] = chain
        listed = listing.get(chain, [])
        names = [name for name, kind in elements]
        if names != listed:
            where = next((index for index, pair in enumerate(zip(names, listed)) if pair[0] != pair[1]),
                         min(len(names), len(listed)))
            failures.append(f"chain {chain} differs from the flow's listing at position {where}")
            say(f"chain {chain}: netlist and listing differ at position {where} "
                f"({len(names)} elements traced, {len(listed)} listed)")
        lengths.append(len(flops))
        inversions.append(parity)
        crossing = f", {'; '.join(notes)}" if notes else ""
        say(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}{crossing}")

    # Every scan flop must be on a chain
    scan_flops = [name for name, instance in netlist.instances.items()
                  if netlist.cell_of(name) is not None and netlist.cell_of(name).sequential == "ff"
                  and "SI" in netlist.cell_of(name).pins]
    other_flops = [name for name, instance in netlist.instances.items()
                   if netlist.cell_of(name) is not None and netlist.cell_of(name).sequential == "ff"
                   and "SI" not in netlist.cell_of(name).pins]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, {missing[0]} among them")
    say(f"{len(scan_flops)} scan flops, {len(missing)} of them off the chains; {len(other_flops)} flops without scan")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        say(f"chain lengths {min(lengths)} to {max(lengths)} ({100 * spread:.1f}% apart)")

    # Prepare the simulation
    say("writing the cell models and the chain package")
    models = write_cell_models(arguments.kit_models, os.path.join(arguments.out, "cells"))
    models += arguments.models
    known = module_names(models)
    unknown = {instance.cell for instance in netlist.instances.values()
               if not instance.cell.startswith("<") and instance.cell not in known}

    # Fill, tap and decap cells have no pins and get empty models
    unknown_instances = [instance for instance in netlist.instances.values() if instance.cell in unknown]
    physical = {instance.cell for instance in unknown_instances if not instance.pins}
    physical -= {instance.cell for instance in unknown_instances if instance.pins}
    if physical:
        path = os.path.join(arguments.out, "physical_cells.v")
        with open(path, "w") as empty:
            for name in sorted(physical):
                empty.write(f"module {name};\nendmodule\n")
        models.append(path)
    if unknown - physical:
        raise CheckError(f"no simulation model for {', '.join(sorted(unknown - physical))}")
    package = os.path.join(arguments.out, "scan_chains_pkg.sv")
    write_chain_package(package, lengths, inversions)
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        for path in models + [arguments.netlist, package, arguments.testbench]:
            files.write(os.path.abspath(path) + "\n")

    # Shift through every chain
    say(f"simulating shift mode: {arguments.simulate}")
    log_path = os.path.join(arguments.out, "simulation.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments.simulate, shell=True, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        results = {}
        for line in process.stdout:
            log.write(line)
            match = re.match(r"chain (\d+): (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.group(2)
                print(line.rstrip(), flush=True)
            elif re.match(r"(shift|\[)", line):
                print(line.rstrip(), flush=True)
        status = process.wait()
    if status != 0:
        failures.append(f"the simulation ended with status {status} (see {log_path})")
    for chain in range(chains):
        if results.get(chain) != "PASS":
            if lengths[chain] > 0:
                failures.append(f"chain {chain} did not shift in simulation")
    if len(results) != chains:
        failures.append(f"the simulation reported {len(results)} of {chains} chains")

    elapsed = time.time() - start
    if failures:
        for failure in failures:
            say(f"error: {failure}")
        say(f"FAIL, {len(failures)} errors on {arguments.netlist} ({elapsed:.0f} s)")
        return 1
    say(f"PASS, {chains} chains of {min(lengths)} to {max(lengths)} flops shift on {arguments.netlist} "
        f"({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"error: {error}")
        say("FAIL, the check could not run to the end")
        sys.exit(1)
