#!/usr/bin/env python3
# =============================================================================
# bump_sources.py : supply feed points of the top under its bump pads
# =============================================================================

import argparse
import math


def straps_under(x, arguments, start):
    """Centres of the straps of one net that lie under a pad centred at x."""
    first = start + arguments.strap_width / 2.0
    half = arguments.pad / 2.0
    low = math.ceil((x - half - first) / arguments.strap_pitch)
    high = math.floor((x + half - first) / arguments.strap_pitch)
    return [first + index * arguments.strap_pitch for index in range(max(low, 0), high + 1)]


def rows_under(y, arguments, height):
    """Heights along a strap at which the pad's vias land, inside the die."""
    count = int(arguments.pad // arguments.via_pitch)
    offset = (count - 1) * arguments.via_pitch / 2.0
    rows = [y - offset + index * arguments.via_pitch for index in range(count)]
    return [row for row in rows if 0.5 < row < height - 0.5]


def pads(first, width, height, arguments, start):
    points = []
    y = first[1]
    while y < height - 1.0:
        x = first[0]
        while x < width:
            for strap in straps_under(x, arguments, start):
                points.extend((strap, row) for row in rows_under(y, arguments, height))
            x += arguments.bump
        y += arguments.bump
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--bump", type=float, default=40.0)
    parser.add_argument("--first", nargs=2, type=float, default=(20.0, 20.0), metavar=("X", "Y"),
                        help="centre of the south-west VDD pad")
    parser.add_argument("--vss-offset", nargs=2, type=float, default=(20.0, 20.0), metavar=("DX", "DY"),
                        help="offset of the VSS lattice from the VDD lattice")
    parser.add_argument("--pad", type=float, default=16.0, help="side of the square bump pad")
    parser.add_argument("--via-pitch", type=float, default=2.7, help="distance between feed points along a strap")
    parser.add_argument("--vdd-start", type=float, required=True, help="left edge of the first VDD strap")
    parser.add_argument("--vss-start", type=float, required=True, help="left edge of the first VSS strap")
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width, height = arguments.die
    vdd = arguments.first
    vss = [coordinate + offset for coordinate, offset in zip(vdd, arguments.vss_offset)]
    nets = {
        "VDD": pads(vdd, width, height, arguments, arguments.vdd_start),
        "VSS": pads(vss, width, height, arguments, arguments.vss_start),
    }
    with open(arguments.out, "w") as out:
        out.write("# " + "=" * 77 + "\n")
        out.write("# hanley_ars.bumps.toml : supply feed points of the top, written by bump_sources.py\n")
        out.write("# " + "=" * 77 + "\n\n")
        out.write("[power]\n")
        for net, points in nets.items():
            rows = ",\n  ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
            out.write(f"sources.{net} = [\n  {rows},\n]\n")


if __name__ == "__main__":
    main()
