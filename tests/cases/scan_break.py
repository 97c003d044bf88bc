#!/usr/bin/env python3
# Scan chain faults

import argparse
import re
import sys


def find_statement(text, name):
    """Return the span of the instance statement of a cell by its name"""
    for form in ("\\" + name + " ", " " + name + " "):
        position = text.find(form)
        if position >= 0:
            start = text.rfind("\n", 0, position) + 1
            end = text.index(";", position) + 1
            return start, end
    sys.exit(f"no instance {name} in the netlist")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan chain broken")
    parser.add_argument("mode", choices=["si_moved", "se_low"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=600)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()

    # Pick a flop in the middle of the chain
    names = []
    with open(arguments.chains) as listing:
        for line in listing:
            chain, name = line.split()
            if int(chain) == arguments.chain:
                names.append(re.sub(r"\\(.)", r"\1", name))
    name = names[arguments.position]
    start, end = find_statement(text, name)
    statement = text[start:end]

    if arguments.mode == "si_moved":
        # Take SI from the flop's own functional input
        data = re.search(r"\.D\(([^()]*)\)", statement).group(1)
        statement = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({data})", statement)
    else:
        # Hold the flop's scan enable low
        statement = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)

    with open(arguments.output, "w") as output:
        output.write(text[:start] + statement + text[end:])
    print(f"scan_break: wrote {arguments.output} with {arguments.mode} on {name}, "
          f"position {arguments.position} of chain {arguments.chain}")


if __name__ == "__main__":
    main()
