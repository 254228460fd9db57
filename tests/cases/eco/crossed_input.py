#!/usr/bin/env python3
# =============================================================================
# crossed_input.py : a netlist with one gate input taken from a twin gate
# =============================================================================

import argparse
import re
import sys


def cell_body(text, pattern, what):
    found = list(re.finditer(pattern, text, re.S))
    if len(found) != 1:
        sys.exit(f"crossed_input: {len(found)} cells for {what}")
    return found[0]


def data_driver(text, register):
    cell = cell_body(text, r"\\" + re.escape(register) + r"\$\S*\s+\((.*?)\);", register)
    net = re.search(r"\.D\(([^()]*)\)", cell.group(1)).group(1).strip()
    return cell_body(text, r"\n\s*(\w+)\s+\S+\s+\(([^;]*?\.Y\(" + re.escape(net) + r"\)[^;]*?)\);",
                     f"the driver of {register}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("register", help="RTL name of a one-bit register")
    parser.add_argument("twin", help="a register whose data comes from a gate of the same master")
    parser.add_argument("--pin", default="A1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    target = data_driver(text, arguments.register)
    twin = data_driver(text, arguments.twin)
    if target.group(1) != twin.group(1):
        sys.exit(f"crossed_input: the drivers are {target.group(1)} and {twin.group(1)}")

    pin = re.compile(r"\." + arguments.pin + r"\(([^()]*)\)")
    taken = pin.search(twin.group(2)).group(1)
    place = pin.search(target.group(2))
    start = target.start(2) + place.start(1)
    end = target.start(2) + place.end(1)
    with open(arguments.out, "w") as out:
        out.write(text[:start] + taken + text[end:])


if __name__ == "__main__":
    main()
