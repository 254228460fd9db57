# =============================================================================
# check_spares.py : spare clusters of a placed level, their mix and reach
# =============================================================================

# Run by OpenROAD's Python: openroad -python -no_init -exit check_spares.py ...

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy
from openroad import Design, Tech

SPARE_SHARE = 2.0
SPARE_REACH = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Mix of one cluster, as the flow's spare script places it
# -----------------------------------------------------------------------------

def read_mix(path):
    text = open(path).read()
    block = re.search(r"^set mix \{(.*?)^\}", text, re.S | re.M)
    tie = re.search(r"findMaster (\w+)\] spare_\$\{cluster\}_tie", text)
    if not block or not tie:
        fail(f"unparsed input: no cell mix or tie cell in {path}")
    words = block.group(1).split()
    if not words or len(words) % 2:
        fail(f"unparsed input: cell mix in {path}")
    mix = Counter()
    for master, count in zip(words[0::2], words[1::2]):
        if not count.isdigit():
            fail(f"unparsed input: count '{count}' of {master} in {path}")
        mix[master] += int(count)
    mix[tie.group(1)] += 1
    return mix


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True, help="the flow's spare script")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.mix] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    mix = read_mix(arguments.mix)

    tech = Tech()
    for lef in arguments.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()
    if block is None or not block.getInsts():
        fail(f"unparsed input: no instances in {arguments.def_file}")
    dbu = block.getDbUnitsPerMicron()

    clusters = defaultdict(list)
    spare_area = cell_area = 0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or PHYSICAL.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        match = re.fullmatch(r"spare_(\d+)_(\d+|tie)", inst.getName())
        if not match:
            continue
        spare_area += area
        clusters[match.group(1)].append(inst)
        if not inst.isPlaced():
            unplaced.append(inst.getName())

    failures = []
    if not clusters:
        fail(f"{arguments.level}: no spare clusters")
    if unplaced:
        failures.append(f"{len(unplaced)} spare cells unplaced, {unplaced[0]} first")

    # Each cluster holds the fixed mix
    for cluster, insts in sorted(clusters.items(), key=lambda item: int(item[0])):
        found = Counter(inst.getMaster().getName() for inst in insts)
        if found != mix:
            missing = ", ".join(f"{m} {found[m]} of {mix[m]}" for m in sorted(set(mix) | set(found))
                                if found[m] != mix[m])
            failures.append(f"cluster {cluster} differs from the mix: {missing}")

    # Share of the level's cell area, spares included
    share = 100.0 * spare_area / cell_area
    print(f"{arguments.level}: {len(clusters)} clusters of {sum(mix.values())} cells, "
          f"{spare_area / dbu ** 2:.1f} um2 of {cell_area / dbu ** 2:.1f} um2, {share:.2f}%")
    if share < SPARE_SHARE:
        failures.append(f"spares are {share:.2f}% of the cell area, under {SPARE_SHARE}%")

    # Every site of every row within reach of a cluster centre, in x plus y
    centres = []
    for insts in clusters.values():
        boxes = [inst.getBBox() for inst in insts]
        centres.append((sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes),
                        sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes)))
    cx = numpy.array([centre[0] for centre in centres])
    cy = numpy.array([centre[1] for centre in centres])
    rows = block.getRows()
    if not rows:
        fail(f"unparsed input: no rows in {arguments.def_file}")
    farthest, sites, where = 0.0, 0, None
    for row in rows:
        box = row.getBBox()
        site = row.getSite()
        step = row.getSpacing() or site.getWidth()
        xs = box.xMin() + site.getWidth() / 2 + step * numpy.arange(row.getSiteCount())
        y = (box.yMin() + box.yMax()) / 2
        sites += len(xs)
        for start in range(0, len(xs), 4096):
            chunk = xs[start:start + 4096, None]
            reach = (numpy.abs(chunk - cx) + numpy.abs(y - cy)).min(axis=1)
            if reach.max() > farthest:
                farthest = float(reach.max())
                where = (float(chunk[reach.argmax(), 0]) / dbu, y / dbu)
    farthest /= dbu
    print(f"{arguments.level}: {sites} sites in {len(rows)} rows, the farthest {farthest:.1f} um "
          f"from a cluster at ({where[0]:.1f}, {where[1]:.1f})")
    if farthest > SPARE_REACH:
        failures.append(f"the site at ({where[0]:.1f}, {where[1]:.1f}) lies {farthest:.1f} um "
                        f"from the nearest cluster, over {SPARE_REACH:.0f}")

    for failure in failures[:40]:
        print(f"FAIL {arguments.level}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {arguments.level}: spare mix, share and reach")


if __name__ == "__main__":
    main()
