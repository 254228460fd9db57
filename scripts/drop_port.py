#!/usr/bin/env python3
# =============================================================================
# drop_port.py : a netlist's copy without one output port
# =============================================================================

import argparse
import re
import sys


def drop(text, module, port):
    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {module} has no port {port}")
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]

    # The port's drivers stay, on a wire of the same name and width
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: {port} is not declared as an output of {module}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.out, "w") as out:
        out.write(drop(text, arguments.module, arguments.port))


if __name__ == "__main__":
    main()
