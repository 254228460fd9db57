#!/usr/bin/env python3
# =============================================================================
# check_vt_mix.py : SLVT share of a level's cells
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SLVT_LIMIT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
BLOCKS = re.compile(r"^(fakeregfile_\d+x\d+|ars_slice)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"missing input {arguments.design}")
    try:
        cells = netlist.components(arguments.design)
    except (netlist.NetlistError, OSError) as error:
        fail(f"unparsed input: {error}")

    counts = Counter()
    for name, master in cells:
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)", master)
        if match:
            if not netlist.PHYSICAL.match(match.group(1)):
                counts[FLAVOURS[match.group(2)]] += 1
        elif not BLOCKS.match(master):
            fail(f"{name}: unknown cell {master}")

    total = sum(counts.values())
    if not total:
        fail(f"no standard cells in {arguments.design}")
    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in FLAVOURS.values())
    print(f"{arguments.level}: {total} cells ({mix}), SLVT {share:.1f}%")
    if share > SLVT_LIMIT:
        fail(f"{arguments.level}: SLVT is {share:.1f}% of the cells, over {SLVT_LIMIT:.0f}%")
    print(f"PASS {arguments.level}: SLVT share within {SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
