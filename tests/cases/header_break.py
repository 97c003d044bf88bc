#!/usr/bin/env python3
# Header stage faults

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one header bit broken")
    parser.add_argument("mode", choices=["extra_flop", "bypass", "foreign"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, default=5)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()

    if arguments.mode == "extra_flop":
        # Put one more flop between the input pin and every cell it feeds
        pin = f"(hdr_in_data[{arguments.bit}])"
        if pin not in text:
            sys.exit(f"hdr_in_data[{arguments.bit}] feeds no cell")
        text = text.replace(pin, "(header_extra_q)")
        text = text.replace("\nendmodule", "\n DFFHQNx1_ASAP7_75t_R header_extra_flop (.CLK(clk),\n"
                            f"    .D(hdr_in_data[{arguments.bit}]),\n    .QN(header_extra_qn));\n"
                            " INVx1_ASAP7_75t_R header_extra_inverter (.A(header_extra_qn),\n"
                            "    .Y(header_extra_q));\nendmodule")
        declarations = " wire header_extra_q;\n wire header_extra_qn;\n"
    elif arguments.mode == "foreign":
        # Give one two-level gate of the header a side input from a gate of bank 0
        gate = re.search(r"\n\s*AO21x\w+\s+\\u_header\.\S+\s*\([^;]*?\.B\(([^()]*)\)[^;]*;", text)
        other = re.search(r"\n\s*AO221x\w+\s+\\g_bank\[0\]\.u_bank\.\S+\s*\([^;]*?\.Y\(([^()]*)\)[^;]*;", text)
        if gate is None or other is None:
            sys.exit("no AO21 gate in the header or no AO221 gate in bank 0")
        statement = gate.group(0).replace(f".B({gate.group(1)})", f".B({other.group(1)})")
        text = text[:gate.start()] + statement + text[gate.end():]
        declarations = ""
    else:
        # Feed the driver of the output bit straight from the input pin
        port = re.escape(f"hdr_out_data[{arguments.bit}]")
        driver = re.search(r"\n(\s*\S+\s+\S+\s*\((?:[^;]*?))\.(\w+)\(\s*" + port + r"\s*\)([^;]*;)", text)
        if driver is None:
            sys.exit(f"no cell drives hdr_out_data[{arguments.bit}]")
        start, end = driver.span()
        statement = driver.group(0)
        inputs = re.findall(r"\.(\w+)\(([^()]*)\)", statement)
        data_pins = [pin for pin, net in inputs if f"hdr_out_data[{arguments.bit}]" not in net]
        if len(data_pins) != 1:
            sys.exit(f"the driver of hdr_out_data[{arguments.bit}] is not a buffer or inverter")
        statement = re.sub(r"\." + data_pins[0] + r"\([^()]*\)", f".{data_pins[0]}(hdr_in_data[{arguments.bit}])",
                           statement)
        text = text[:start] + statement + text[end:]
        declarations = ""

    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + declarations + text[first_wire:]
    with open(arguments.output, "w") as output:
        output.write(text)
    what = {"extra_flop": f"hdr_out_data[{arguments.bit}] given a third flop",
            "bypass": f"hdr_out_data[{arguments.bit}] given a path around both stages",
            "foreign": "a header gate given a side input from bank 0"}[arguments.mode]
    print(f"header_break: wrote {arguments.output} with {what}")


if __name__ == "__main__":
    main()
