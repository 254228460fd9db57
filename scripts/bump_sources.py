#!/usr/bin/env python3
# =============================================================================
# bump_sources.py : supply feed points of the top at the bump pitch
# =============================================================================

import argparse


def strap_centre(x, start, pitch, width):
    """Centre of the strap of one net nearest to x."""
    centre = start + width / 2.0
    return centre + max(round((x - centre) / pitch), 0) * pitch


def lattice(first, height, width, arguments, start):
    found = []
    y = first
    while y < height - 1.0:
        x = first
        while x < width:
            found.append((strap_centre(x, start, arguments.strap_pitch, arguments.strap_width), y))
            x += arguments.bump
        y += arguments.bump
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--bump", type=float, default=40.0)
    parser.add_argument("--vdd-start", type=float, required=True, help="left edge of the first VDD strap")
    parser.add_argument("--vss-start", type=float, required=True, help="left edge of the first VSS strap")
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    arguments = parser.parse_args()

    width, height = arguments.die
    # VDD bumps on a square lattice, VSS bumps at the centres of its squares
    lattices = {
        "VDD": lattice(arguments.bump / 2.0, height, width, arguments, arguments.vdd_start),
        "VSS": lattice(arguments.bump, height, width, arguments, arguments.vss_start),
    }
    for net, found in lattices.items():
        rows = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
