#!/usr/bin/env python3
# Cells of the unused write lanes

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, parse_function, read_liberty  # noqa: E402

QUEUE_DEPTH = 2
BANKS = 8
COUNT_BITS = 3
COUNT_FLOP = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.queue_count\[(\d+)\]\$")
BANK_CELL = re.compile(r"^g_bank\[(\d+)\]\.")
UNIT = re.compile(r"^(g_bank\[\d+\]|g_rob\[\d+\]|u_[a-z_]+)\.")


def say(message):
    print(f"write_lanes: {message}", flush=True)


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "top"


def python_text(tree):
    kind = tree[0]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "not":
        return f"(MASK ^ {python_text(tree[1])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term) for term in tree[1]) + ")"


def smt_text(tree, pins):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "var":
        return pins[tree[1]]
    if kind == "not":
        return f"(not {smt_text(tree[1], pins)})"
    terms = [smt_text(term, pins) for term in tree[1]]
    if kind == "xor":
        text = terms[0]
        for term in terms[1:]:
            text = f"(xor {text} {term})"
        return text
    return f"({kind} {' '.join(terms)})"


class Logic:
    """The gates between registers, macros and ports, with bit-parallel evaluation"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.trees = {}
        self.functions = {}
        self.gates = {}
        self.driver = {}
        self.readers = {}
        self.sources = set()
        self.sinks = set()
        for name, kind in netlist.ports.items():
            (self.sources if kind == "input" else self.sinks).update(netlist.bits(name))

        # Registers, clock gates and macros bound the logic
        for name, instance in netlist.instances.items():
            cell = netlist.cell_of(name)
            if cell is not None and (cell.sequential or cell.clock_gate or not cell.functions):
                for pin, nets in instance.pins.items():
                    (self.sources if netlist.direction(instance, pin) == "output" else self.sinks).update(nets)
                continue
            pins = {pin: nets[0] for pin, nets in instance.pins.items()}
            outputs = {pin: net for pin, net in pins.items() if netlist.direction(instance, pin) == "output"}
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            self.gates[name] = (inputs, outputs)
            for pin, net in outputs.items():
                self.driver[net] = name
                key = (instance.cell, pin)
                if key not in self.functions:
                    self.trees[key] = parse_function("A" if cell is None else cell.functions[pin])
                    self.functions[key] = eval(f"lambda v, MASK: {python_text(self.trees[key])}")
            for net in inputs.values():
                self.readers.setdefault(net, []).append(name)
        self.order = self.sort()

    def sort(self):
        waiting = {name: len({net for net in inputs.values() if net in self.driver})
                   for name, (inputs, _) in self.gates.items()}
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in self.gates[name][1].values():
                for reader in set(self.readers.get(net, [])):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.gates):
            raise CheckError(f"{len(self.gates) - len(order)} gates sit on combinational loops")
        return order

    def output(self, name, pin, values, mask):
        return self.functions[(self.netlist.instances[name].cell, pin)](values, mask)

    def simulate(self, start, mask):
        values = dict(start, **{"1'b0": 0, "1'b1": mask})
        for name in self.order:
            inputs, outputs = self.gates[name]
            pins = {pin: values[net] for pin, net in inputs.items()}
            for pin, net in outputs.items():
                values[net] = self.output(name, pin, pins, mask)
        return values

    def fanout(self, nets):
        reached = set()
        pending = list(nets)
        while pending:
            for name in self.readers.get(pending.pop(), []):
                for net in self.gates[name][1].values():
                    if net not in reached:
                        reached.add(net)
                        pending.append(net)
        return reached

    def banks_fed(self, name):
        """Banks whose registers or macros a gate reaches"""
        banks = set()
        seen = set()
        pending = list(self.gates[name][1].values())
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader, _ in self.netlist.loads.get(net, []):
                if reader in self.gates:
                    pending.extend(self.gates[reader][1].values())
                elif reader is not None and BANK_CELL.match(reader):
                    banks.add(int(BANK_CELL.match(reader).group(1)))
        return banks

    def fanin(self, nets):
        gates = set()
        pending = [self.driver[net] for net in nets if net in self.driver]
        while pending:
            name = pending.pop()
            if name not in gates:
                gates.add(name)
                pending.extend(self.driver[net] for net in self.gates[name][0].values() if net in self.driver)
        return gates

    def sweep(self, constants):
        """Gates that go once the constant nets are tied and unread logic is removed"""
        used = set(self.sinks)
        removed = set()
        for name in reversed(self.order):
            inputs, outputs = self.gates[name]
            needed = [pin for pin, net in outputs.items() if net in used and net not in constants]
            if not needed:
                removed.add(name)
                continue

            # Give each free pin a column of a truth table, then see which pins the needed outputs follow
            free = [pin for pin, net in inputs.items() if net not in constants]
            mask = (1 << (1 << len(free))) - 1
            columns = {pin: sum(1 << row for row in range(mask.bit_length()) if row >> index & 1)
                       for index, pin in enumerate(free)}
            pins = {pin: (mask if constants[net] else 0) for pin, net in inputs.items() if net in constants}
            for pin in free:
                low = {**pins, **columns, pin: 0}
                high = {**pins, **columns, pin: mask}
                if any(self.output(name, out, low, mask) != self.output(name, out, high, mask) for out in needed):
                    used.add(inputs[pin])
        return removed


class Prover:
    """One solver session over the cones of the nets in question, with the queue depth as an assumption"""

    def __init__(self, logic, nets, counts):
        self.logic = logic
        self.names = {}
        lines = ["(set-option :produce-models false)"]
        gates = logic.fanin(nets)
        for name in gates:
            for net in list(logic.gates[name][0].values()) + list(logic.gates[name][1].values()):
                self.declare(net, lines)
        for net in counts.values():
            self.declare(net, lines)
        for name in gates:
            inputs, outputs = logic.gates[name]
            pins = {pin: self.names[net] for pin, net in inputs.items()}
            for pin, net in outputs.items():
                tree = logic.trees[(logic.netlist.instances[name].cell, pin)]
                lines.append(f"(assert (= {self.names[net]} {smt_text(tree, pins)}))")

        # Counts of 0 to 2 in every bank, with the flops holding the complement
        lines.append("(declare-const depth Bool)")
        for bank in range(BANKS):
            stored = [f"(not {self.names[counts[(bank, bit)]]})" for bit in range(COUNT_BITS)]
            lines.append(f"(assert (=> depth (and (not {stored[2]}) (not (and {stored[0]} {stored[1]})))))")
        self.lines = lines
        self.queries = []

    def declare(self, net, lines):
        if net not in self.names:
            self.names[net] = f"n{len(self.names)}"
            if net in ("1'b0", "1'b1"):
                value = "true" if net == "1'b1" else "false"
                lines.append(f"(define-fun {self.names[net]} () Bool {value})")
            else:
                lines.append(f"(declare-const {self.names[net]} Bool)")

    def ask(self, net, value, depth):
        literal = self.names[net] if value else f"(not {self.names[net]})"
        self.queries.append(f"(check-sat-assuming ({literal}{' depth' if depth else ''}))")

    def run(self):
        script = "\n".join(self.lines + self.queries) + "\n"
        answers = subprocess.run(["z3", "-in"], input=script, capture_output=True, text=True).stdout.split()
        if len(answers) != len(self.queries) or set(answers) - {"sat", "unsat"}:
            raise CheckError(f"the solver gave {len(answers)} answers to {len(self.queries)} questions")
        return [answer == "sat" for answer in answers]


def main():
    parser = argparse.ArgumentParser(description="Count the cells that serve only write lanes 2 and 3")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    try:
        say(f"reading {len(arguments.liberty)} Liberty files and {arguments.netlist}")
        netlist = Netlist(arguments.netlist, read_liberty(arguments.liberty))
        logic = Logic(netlist)
        say(f"{len(logic.gates)} gates between {len(logic.sources)} source nets and {len(logic.sinks)} sink nets")

        # Find the queue counts
        counts = {}
        for name in netlist.instances:
            match = COUNT_FLOP.match(name)
            if match:
                counts[(int(match.group(1)), int(match.group(2)))] = netlist.net(name, "QN")
        if len(counts) != BANKS * COUNT_BITS or None in counts.values():
            raise CheckError(f"found {len(counts)} queue count flops with a QN net, not {BANKS * COUNT_BITS}")

        # Simulate random states, then again with every count at 0 to 2
        mask = (1 << arguments.patterns) - 1
        draw = random.Random(arguments.seed)
        start = {net: draw.getrandbits(arguments.patterns) for net in sorted(logic.sources)}
        free_values = logic.simulate(start, mask)
        for bank in range(BANKS):
            one = draw.getrandbits(arguments.patterns)
            two = draw.getrandbits(arguments.patterns)
            for bit, stored in enumerate([one & ~two, two & ~one, 0]):
                start[counts[(bank, bit)]] = mask ^ stored
        depth_values = logic.simulate(start, mask)

        # Prove the nets behind the counts that never toggled at the queue depth constant there
        region = logic.fanout(counts.values())
        candidates = sorted(net for net in region if depth_values[net] in (0, mask))
        say(f"{len(region)} nets follow the counts, {len(candidates)} never toggled at counts of 0 to {QUEUE_DEPTH}")
        prover = Prover(logic, candidates, counts)
        for net in candidates:
            value = depth_values[net] == mask
            prover.ask(net, not value, True)
            prover.ask(net, not value, False)
        answers = prover.run()
        frozen = {}
        for index, net in enumerate(candidates):
            other_at_depth, other_anyway = answers[2 * index], answers[2 * index + 1]
            if free_values[net] not in (0, mask) and not other_anyway:
                raise CheckError(f"the solver finds {net} constant, which the simulation saw toggle")
            if not other_at_depth and other_anyway:
                frozen[net] = int(depth_values[net] == mask)
        say(f"{len(frozen)} nets proved constant at the queue depth and free without it")

        # Gates that constant ties and the removal of unread logic would take away
        lanes = logic.sweep(frozen) - logic.sweep({})
        lane_nets = set(frozen) | {net for name in lanes for net in logic.gates[name][1].values()}
        shared = {name for name, (inputs, _) in logic.gates.items()
                  if name not in lanes and lane_nets & set(inputs.values())}
    except (CheckError, OSError) as error:
        say(f"FAIL, {error}")
        return 1

    # Credit each gate to its bank, or to the one bank whose registers it feeds
    exclusive = {bank: [0, 0] for bank in range(BANKS)}
    several = 0
    for name in lanes:
        match = BANK_CELL.match(name)
        banks = logic.banks_fed(name)
        if match:
            exclusive[int(match.group(1))][0] += 1
        elif len(banks) == 1:
            exclusive[banks.pop()][1] += 1
        else:
            several += 1
    shared_units = {}
    for name in shared:
        shared_units[unit_of(name)] = shared_units.get(unit_of(name), 0) + 1

    lines = [f"Cells of write lanes 2 and 3 at queue depth {QUEUE_DEPTH}", "",
             f"{'bank':<6} {'exclusive, in the bank':>23} {'exclusive, outside':>19} {'shared, in the bank':>20}"]
    for bank in range(BANKS):
        lines.append(f"{bank:<6} {exclusive[bank][0]:>23} {exclusive[bank][1]:>19} "
                     f"{shared_units.get(f'g_bank[{bank}]', 0):>20}")
    lines += [f"{'all':<6} {sum(cells[0] for cells in exclusive.values()):>23} "
              f"{sum(cells[1] for cells in exclusive.values()) + several:>19} "
              f"{sum(count for unit, count in shared_units.items() if unit.startswith('g_bank')):>20}",
              "",
              f"Exclusive cells: {len(lanes)}, of which {several} outside the banks feed several banks.",
              "Shared cells outside the banks: "
              + (", ".join(f"{unit} {count}" for unit, count in sorted(shared_units.items())
                           if not unit.startswith("g_bank")) or "none") + ".",
              "",
              f"Netlist {arguments.netlist}.",
              f"The solver proved {len(frozen)} nets constant while every queue count is 0 to {QUEUE_DEPTH}, "
              "which they are not otherwise.",
              "An exclusive cell goes once those nets are tied to their values and logic that nothing reads",
              "any longer is removed. A shared cell stays but loses an input to such a net or cell."]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say(f"done in {time.time() - started:.0f} s, report in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
