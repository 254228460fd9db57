#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : a placed level against the floorplan and scan targets
# =============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# -----------------------------------------------------------------------------
# Targets of the specification and the plan
# -----------------------------------------------------------------------------

TARGETS = {
    "ars_slice": {
        "aspect": (1.98, 2.02),
        "utilization": (54.0, 58.0),
        "top_layer": 6,
        "sides": [("lnk_*", "south"), ("*", "north")],
        "macro_orients": {"R0", "MY"},
    },
    "hanley_ars": {
        "aspect": (4.5, 5.5),
        "utilization": None,
        "top_layer": 7,
        "sides": [
            ("lnk_*", "south"),
            ("dev_*", "north"),
            ("ring_in_*", "west"),
            ("ring_out_*", "east"),
            ("clk_*", "west"),
            ("rst_*", "west"),
            ("scan_in*", "west"),
            ("scan_en", "west"),
            ("scan_mode", "west"),
            ("scan_out*", "east"),
        ],
        "macro_orients": {"R0", "MY"},
    },
}
CHAIN_LIMIT = 400
SPARE_SHARE = 2.0
SPARE_REACH = 25.0
CHANNEL_LIMIT = 8.0
HALO = 1.0
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"no {name} section")
        sections[name] = match.group(1)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "rows": [],
    }
    for words in statements(sections["COMPONENTS"]):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        design["components"][name] = (master, place)
    for words in statements(sections["PINS"]):
        place = layer = None
        if "POWER" in words or "GROUND" in words:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "LAYER":
                layer = words[index + 1]
        design["pins"][words[0]] = (place, layer)
    for words in statements(sections["NETS"]):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]))
        design["nets"][words[0]] = [(inst, pin) for inst, pin in connections]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def box_of(component, sizes):
    master, place = component
    width, height = sizes.get(master, (0.0, 0.0))
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def check_outline(design, targets, failures):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    low, high = targets["aspect"]
    print(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.2f}")
    if not low <= aspect <= high:
        failures.append(f"outline aspect {aspect:.2f}, not {low} to {high}")


def check_area(design, sizes, targets, failures):
    cell_area = spare_area = tap_area = macro_area = 0.0
    for name, (master, place) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        area = width * height
        if master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
        elif master.startswith("TAPCELL"):
            tap_area += area
        elif master.startswith(("FILLER", "DECAP")):
            continue
        elif height > 0.27 * 2:
            macro_area += area
        elif name.startswith("spare_"):
            spare_area += area
        else:
            cell_area += area
    x0, y0, x1, y1 = design["die"]
    utilization = 100.0 * (cell_area + spare_area + tap_area + macro_area) / ((x1 - x0) * (y1 - y0))
    share = 100.0 * spare_area / max(cell_area, 1e-9)
    print(f"utilization {utilization:.1f}%, spares {spare_area:.1f} um2 ({share:.2f}% of cells)")
    if targets["utilization"]:
        low, high = targets["utilization"]
        if not low <= utilization <= high:
            failures.append(f"utilization {utilization:.1f}%, not {low} to {high}%")
    if share < SPARE_SHARE:
        failures.append(f"spares are {share:.2f}% of the cell area, under {SPARE_SHARE}%")


def check_spare_reach(design, failures):
    clusters = defaultdict(list)
    for name, (master, place) in design["components"].items():
        match = re.match(r"spare_(\d+)_", name)
        if match and place:
            clusters[match.group(1)].append(place)
    centres = [(sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for places in clusters.values()]
    if not centres:
        failures.append("no spare clusters")
        return
    cx = numpy.array([centre[0] for centre in centres])
    cy = numpy.array([centre[1] for centre in centres])
    farthest = 0.0
    for x0, y, x1 in design["rows"]:
        xs = numpy.arange(x0, x1 + 0.5, 0.5)[:, None]
        reach = numpy.abs(xs - cx) + numpy.abs(y + 0.135 - cy)
        farthest = max(farthest, float(reach.min(axis=1).max()))
    print(f"{len(centres)} spare clusters, every site within {farthest:.1f} um")
    if farthest > SPARE_REACH:
        failures.append(f"a site lies {farthest:.1f} um from the nearest spare cluster")


def edge_of(design, place):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": place[0] - x0, "east": x1 - place[0], "south": place[1] - y0, "north": y1 - place[1]}
    return min(distances, key=distances.get)


def check_pins(design, targets, failures):
    wrong = []
    for name, (place, layer) in design["pins"].items():
        port = name.replace("\\", "")
        if place is None:
            wrong.append(f"{port} unplaced")
            continue
        side = next(side for pattern, side in targets["sides"] if fnmatch(port, pattern))
        if edge_of(design, place) != side:
            wrong.append(f"{port} on the {edge_of(design, place)} edge, not {side}")
        if layer and int(layer.lstrip("M")) > targets["top_layer"]:
            wrong.append(f"{port} on {layer}")
    print(f"{len(design['pins'])} pins, {len(wrong)} out of place")
    failures.extend(wrong[:20])


def fnmatch(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def check_macros(design, sizes, targets, level, failures):
    macros = {name: component for name, component in design["components"].items()
              if component[0] in sizes and sizes[component[0]][1] > 0.27 * 2}
    boxes = {name: box_of(component, sizes) for name, component in macros.items() if component[1]}
    for name, (master, place) in macros.items():
        if place is None:
            failures.append(f"macro {name} unplaced")
        elif place[2] not in ("N", "FN"):
            failures.append(f"macro {name} in orientation {place[2]}")
    # Facing pairs: every register file faces another across a channel
    files = {name: box for name, box in boxes.items() if macros[name][0].startswith("fakeregfile")}
    for name, box in files.items():
        facing = "FN" if macros[name][1][2] == "N" else "N"
        partner = [other for other, other_box in files.items()
                   if macros[other][1][2] == facing and abs(other_box[1] - box[1]) < 0.01
                   and 0 < (box[0] - other_box[2] if facing == "FN" else other_box[0] - box[2]) <= 10.0]
        if not partner:
            failures.append(f"register file {name} faces no other across a channel")
    # Keep-outs: no cell inside a macro's halo
    inside = 0
    for name, component in design["components"].items():
        if name in macros or component[1] is None:
            continue
        x, y = component[1][0], component[1][1]
        if any(b[0] - HALO < x < b[2] + HALO and b[1] - HALO < y < b[3] + HALO for b in boxes.values()):
            inside += 1
    if inside:
        failures.append(f"{inside} cells inside the halo of a macro")
    # Partitions in a row, in link order and close together
    slices = sorted((box for name, box in boxes.items() if macros[name][0] == "ars_slice"))
    if level == "hanley_ars":
        if len(slices) != 4:
            failures.append(f"{len(slices)} slices placed, not 4")
        for west, east in zip(slices, slices[1:]):
            if abs(west[1] - east[1]) > 0.01:
                failures.append("slices do not stand in one row")
            if east[0] - west[2] > CHANNEL_LIMIT:
                failures.append(f"channel of {east[0] - west[2]:.2f} um between slices")
    print(f"{len(macros)} macros, {len(files)} register files")


def check_chains(design, blocks, failures):
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[inst][pin] = net
    masters = {name: master for name, (master, place) in design["components"].items()}

    def clock_port(net):
        for _ in range(64):
            connections = design["nets"].get(net, [])
            ports = [pin for inst, pin in connections if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in connections
                       if inst != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            inst = drivers[0][0]
            net = pins_of[inst].get("CLK" if masters[inst].startswith("ICG") else "A")
        return None

    # A chain that enters a hardened block leaves it by the block's own scan
    # output of the same index; the block's check counts its flops.
    def next_stage(net, seen):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
            elif inst in blocks and pin.startswith("scan_in[") and inst not in seen:
                seen.add(inst)
                found.extend(next_stage(pins_of[inst].get(pin.replace("scan_in", "scan_out")), seen))
            elif pin == "SI":
                found.append(("flop", inst))
            elif pin == "A" and PASS_THROUGH.match(masters.get(inst, "")) and inst not in seen:
                seen.add(inst)
                found.extend(next_stage(pins_of[inst].get("Y"), seen))
        return found

    chains = sorted((pin for pin in design["pins"] if pin.replace("\\", "").startswith("scan_in[")),
                    key=lambda name: int(re.search(r"(\d+)", name).group(1)))
    longest = 0
    for port in chains:
        index = re.search(r"(\d+)", port).group(1)
        net = next(n for n, c in design["nets"].items() if ("PIN", port) in c)
        flops, clocks, end = [], set(), None
        while end is None:
            stages = [stage for stage in next_stage(net, set())
                      if stage[0] == "flop" or stage[1].replace("\\", "").startswith("scan_out")]
            if len(stages) != 1:
                failures.append(f"chain {index} breaks after {len(flops)} flops")
                break
            kind, item = stages[0]
            if kind == "port":
                end = item
            else:
                flops.append(item)
                clocks.add(clock_port(pins_of[item].get("CLK")))
                net = pins_of[item].get("QN")
        if end is not None and end.replace("\\", "") != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}")
        if len(flops) > CHAIN_LIMIT:
            failures.append(f"chain {index} holds {len(flops)} flops, over {CHAIN_LIMIT}")
        if not flops and end is not None:
            continue
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        longest = max(longest, len(flops))
    print(f"{len(chains)} scan chains, the longest of {longest} flops")
    if not chains:
        failures.append("no scan chains")


def check_settings(settings, targets, failures):
    top = settings.get("MAX_ROUTING_LAYER", "")
    if not re.fullmatch(r"M\d", top) or int(top[1]) > targets["top_layer"]:
        failures.append(f"MAX_ROUTING_LAYER is '{top}', above M{targets['top_layer']}")
    limit = settings.get("SCAN_CHAIN_LIMIT", "")
    if not limit.isdigit() or int(limit) > CHAIN_LIMIT:
        failures.append(f"SCAN_CHAIN_LIMIT is '{limit}', above {CHAIN_LIMIT}")
    reach = settings.get("SPARE_REACH", "")
    if not re.fullmatch(r"[\d.]+", reach) or float(reach) > SPARE_REACH:
        failures.append(f"SPARE_REACH is '{reach}', above {SPARE_REACH}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--open", dest="open_file")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
                  + glob.glob(f"{PLATFORM}/lef/fakeregfile_*x64.lef")) + arguments.lef
    for path in [arguments.def_file, arguments.config] + lefs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        sizes = read_lef_sizes(lefs)
        settings = read_config(arguments.config)
        design = read_def(arguments.def_file)
    except (ValueError, IndexError, StopIteration) as error:
        fail(f"unparsed input: {error}")
    if not design["components"] or not design["pins"]:
        fail("unparsed input: no components or no pins")

    targets = TARGETS[arguments.level]
    failures = []
    check_settings(settings, targets, failures)
    check_outline(design, targets, failures)
    check_area(design, sizes, targets, failures)
    check_spare_reach(design, failures)
    check_pins(design, targets, failures)
    check_macros(design, sizes, targets, arguments.level, failures)
    blocks = {name for name, (master, place) in design["components"].items()
              if master in sizes and sizes[master][1] > 0.27 * 2}
    check_chains(design, blocks, failures)

    # Targets listed as open, each with its reason, are reported and do not
    # fail the check; a listed target that is met fails it, so that the
    # list cannot go stale.
    open_targets = {}
    if arguments.open_file:
        if not os.path.isfile(arguments.open_file):
            fail(f"missing input {arguments.open_file}")
        for line in open(arguments.open_file):
            if line.strip():
                key, reason = line.split(None, 1)
                level, target = key.split(":")
                if level == arguments.level:
                    open_targets[target] = reason.strip()
    remaining = []
    listed = 0
    for failure in failures:
        target = failure.split()[0]
        if target in open_targets:
            print(f"OPEN {failure}: {open_targets.pop(target)}")
            listed += 1
        else:
            remaining.append(failure)
    for target in open_targets:
        remaining.append(f"{target} is listed as open in {arguments.open_file} but is met")

    for failure in remaining:
        print(f"FAIL {failure}")
    if remaining:
        sys.exit(1)
    if listed:
        print(f"OPEN {arguments.level}: floorplan and scan targets met but for {listed} listed as open")
    else:
        print(f"PASS {arguments.level}: floorplan and scan targets")


if __name__ == "__main__":
    main()
