#!/usr/bin/env python3
# Header bus stage count

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, read_liberty  # noqa: E402

STAGES = 2
DEEPEST = 6


def say(message):
    print(f"header_stages: {message}", flush=True)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.cells = {}
        self.flops = {}

    def kind(self, instance_name):
        cell = self.netlist.cell_of(instance_name)
        if cell is None or self.netlist.buffer_kind(instance_name):
            return "buffer"
        if cell.sequential == "ff" and not cell.clock_gate:
            return "flop"
        if cell.sequential or cell.clock_gate or not cell.functions:
            return "other"
        return "logic"

    def forward(self, net, depth, last_flop):
        """Return the endpoints (output port, flops passed) reached from a net"""
        key = (net, depth, last_flop)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = frozenset()
        reached = set()
        for instance_name, pin in self.netlist.loads.get(net, []):
            if instance_name is None:
                # The last flop of a chain also drives scan_out, which is read only while shifting
                if not pin.startswith("scan_out["):
                    reached.add((pin, depth))
                continue
            kind = self.kind(instance_name)
            cell = self.netlist.cell_of(instance_name)
            if kind == "flop":
                if pin == "SI":
                    continue
                if pin != "D":
                    reached.add((f"pin {pin} of {instance_name}", depth))
                    continue
                if instance_name == last_flop:
                    continue
                if depth >= DEEPEST:
                    reached.add((f"a loop through {instance_name}", depth))
                    continue
                for output in cell.outputs():
                    output_net = self.netlist.net(instance_name, output)
                    if output_net is not None:
                        result = self.forward(output_net, depth + 1, instance_name)
                        self.flops.setdefault(instance_name, set()).update(result)
                        reached.update(result)
            elif kind in ("buffer", "logic"):
                outputs = cell.outputs() if cell is not None else ["Y"]
                for output in outputs:
                    output_net = self.netlist.net(instance_name, output)
                    if output_net is not None:
                        result = self.forward(output_net, depth, last_flop)
                        if kind == "logic":
                            self.cells.setdefault(instance_name, set()).update(result)
                        reached.update(result)
            else:
                reached.add((f"pin {pin} of {instance_name} ({self.netlist.instances[instance_name].cell})", depth))
        result = frozenset(reached)
        self.memo[key] = result
        return result

    def root(self, net):
        """Follow a net back through buffers and inverters to a port, constant, flop or gate"""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver, pin = self.netlist.drivers.get(net, (None, None))
            if driver is None:
                return ("port", pin) if pin else ("open", net)
            kind = self.kind(driver)
            cell = self.netlist.cell_of(driver)
            if kind == "buffer":
                net = self.netlist.net(driver, cell.inputs()[0] if cell else "A")
                continue
            if kind == "logic" and not cell.inputs():
                return ("constant", driver)
            return (kind, driver)
        return ("loop", net)

    def next_flops(self, instance_name):
        """Flops whose D a gate reaches without passing another flop"""
        found = set()
        pending = [instance_name]
        visited = set()
        while pending:
            name = pending.pop()
            if name in visited:
                continue
            visited.add(name)
            cell = self.netlist.cell_of(name)
            for output in (cell.outputs() if cell is not None else ["Y"]):
                for load, pin in self.netlist.loads.get(self.netlist.net(name, output), []):
                    if load is None:
                        continue
                    kind = self.kind(load)
                    if kind == "flop" and pin == "D":
                        found.add(load)
                    elif kind in ("buffer", "logic"):
                        pending.append(load)
        return found


def main():
    parser = argparse.ArgumentParser(description="Count the register stages of the header bus in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    start = time.time()
    failures = []

    # Read the inputs
    say(f"reading the cell library ({len(arguments.liberty)} Liberty files)")
    library = read_liberty(arguments.liberty)
    say(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, library)
    width = len(netlist.bits("hdr_in_data"))
    if width != len(netlist.bits("hdr_out_data")) or width < 2:
        raise CheckError("hdr_in_data and hdr_out_data are missing or differ in width")
    tracer = Tracer(netlist)

    # Trace valid, then every data bit
    say(f"tracing hdr_in_valid and {width} data bits")
    valid_reach = tracer.forward("hdr_in_valid", 0, None)
    if ("hdr_out_valid", STAGES) not in valid_reach:
        failures.append(f"hdr_in_valid does not reach hdr_out_valid through {STAGES} flops")
    for endpoint, depth in sorted(valid_reach):
        if not endpoint.startswith("hdr_out_"):
            failures.append(f"hdr_in_valid reaches {endpoint}")
        elif depth != STAGES:
            failures.append(f"hdr_in_valid reaches {endpoint} through {depth} flops")
    for bit in range(width):
        source = f"hdr_in_data[{bit}]"
        reach = tracer.forward(source, 0, None)
        if reach != {(f"hdr_out_data[{bit}]", STAGES)}:
            found = ", ".join(f"{endpoint} through {depth} flops" for endpoint, depth in sorted(reach)) or "nothing"
            failures.append(f"{source} reaches {found}")

    # Gates other than buffers may only load, hold or reset a stage
    valid_flops = {name for name, reach in tracer.flops.items() if ("hdr_out_valid", STAGES) in reach}
    valid_cells = {name for name, reach in tracer.cells.items() if ("hdr_out_valid", STAGES) in reach}
    reset_flops = {name for name, instance in netlist.instances.items()
                   if netlist.cell_of(name) is not None and netlist.cell_of(name).sequential == "ff"
                   and ("clear" in netlist.cell_of(name).attributes or "preset" in netlist.cell_of(name).attributes)}
    checked = 0
    for name in sorted(tracer.cells):
        on_valid_path = name in valid_cells
        own = tracer.next_flops(name)
        for pin in netlist.cell_of(name).inputs():
            kind, root = tracer.root(netlist.net(name, pin))
            if kind == "constant" or kind == "flop" and root in reset_flops:
                continue
            # A gate that is itself on the header path has its own inputs checked here too
            if kind == "logic" and root in tracer.cells:
                continue
            if kind == "port" and root == "hdr_in_valid" or kind == "flop" and root in valid_flops:
                continue
            if not on_valid_path:
                if kind == "port" and root.startswith("hdr_in_data["):
                    continue
                if kind == "flop" and (root in own or tracer.flops.get(root, {None}) <= tracer.cells[name]):
                    continue
            failures.append(f"{name} ({netlist.instances[name].cell}) on the header path takes pin {pin} "
                            f"from {kind} {root}")
        checked += 1

    say(f"{len(valid_flops)} valid flops, {len(tracer.flops) - len(valid_flops)} data flops, "
        f"{checked} gates besides buffers and inverters checked")
    elapsed = time.time() - start
    if failures:
        for failure in failures[:20]:
            say(f"error: {failure}")
        if len(failures) > 20:
            say(f"error: {len(failures) - 20} more")
        say(f"FAIL, {len(failures)} errors on {arguments.netlist} ({elapsed:.0f} s)")
        return 1
    say(f"PASS, hdr_in_valid and all {width} data bits reach hdr_out_* through exactly {STAGES} flops "
        f"on {arguments.netlist} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        say(f"error: {error}")
        say("FAIL, the check could not run to the end")
        sys.exit(1)
