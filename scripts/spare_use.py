#!/usr/bin/env python3
# =============================================================================
# spare_use.py : spares each metal-only change takes, from the DEFs
# =============================================================================

import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter, defaultdict

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
CLUSTER = re.compile(r"^spare_(\d+)_\d+$")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def pattern_regex(patterns):
    """Names as the RTL gives them, with * as the only wildcard."""
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns]
    return re.compile("^(" + "|".join(parts) + ")$")


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Class, size and signal pins (direction, use) of every macro."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in master["pins"]:
                    pin = None
    return masters


def read_liberty(paths):
    """Output functions and flop groups of every cell, by cell and pin."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = group = None
        depth = 0
        with opener(path, "rt") as liberty:
            for line in liberty:
                header = re.match(r"\s*(cell|pin|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if header:
                    kind, name = header.groups()
                    if kind == "cell" and depth == 1:
                        cell = cells.setdefault(name, {"functions": {}, "state": None})
                        group = None
                    elif cell is not None and depth == 2:
                        group = (kind, name.strip())
                        if kind in ("ff", "latch"):
                            cell["state"] = {"names": name.strip(), "kind": kind}
                elif cell is not None and group is not None and depth == 3:
                    attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute:
                        key, value = attribute.groups()
                        if group[0] == "pin" and key == "function":
                            cell["functions"][group[1]] = value.strip()
                        elif group[0] in ("ff", "latch"):
                            cell["state"][key] = value.strip()
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def statements(lines, end):
    """Statements of one section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + end):
            if text:
                raise Unreadable(f"the last statement of {end} has no ';'")
            return
        if not text and not stripped.startswith("-"):
            if stripped:
                raise Unreadable(f"'{stripped[:60]}' in {end} is no statement")
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"the file ends inside {end}")


def read_def(path, masters):
    design = {"path": path, "components": {}, "nets": {}, "pins": set()}
    declared = {}
    ended = False
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                count = 0
                for statement in statements(lines, section):
                    count += 1
                    if section == "COMPONENTS":
                        read_component(design, statement)
                    elif section == "PINS":
                        design["pins"].add(clean(statement.split()[1]))
                    elif section == "NETS":
                        read_net(design, statement)
                if count != declared[section]:
                    raise Unreadable(f"{section} declares {declared[section]} and holds {count}")
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise Unreadable(f"no {section} section")
    if not ended:
        raise Unreadable("no END DESIGN")
    if "dbu" not in design:
        raise Unreadable("no UNITS")

    # Every pin of every net on a known cell
    for name, (master, *_) in design["components"].items():
        if master not in masters:
            raise Unreadable(f"master {master} of {name} is in no LEF")
    design["pin_nets"] = {}
    for net, (pins, _) in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if pin not in design["pins"]:
                    raise Unreadable(f"net {net} names port {pin}, which PINS lacks")
                continue
            if inst not in design["components"]:
                raise Unreadable(f"net {net} names cell {inst}, which COMPONENTS lacks")
            if pin not in masters[design["components"][inst][0]]["pins"]:
                raise Unreadable(f"net {net} names pin {inst}/{pin}, which its master lacks")
            design["pin_nets"][(inst, pin)] = net
    return design


def read_component(design, statement):
    words = statement.split()
    if len(words) < 3:
        raise Unreadable(f"component '{statement[:60]}'")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            try:
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise Unreadable(f"placement of {words[1]}")
    design["components"][clean(words[1])] = (words[2], place)


def read_net(design, statement):
    routing = ROUTING.search(statement)
    head = statement[:routing.start()] if routing else statement
    wires = " ".join(statement[routing.start():].split()) if routing else ""
    name = clean(head.split()[1])
    pins = [(clean(inst), clean(pin)) for inst, pin in CONNECTION.findall(head)]
    key = hashlib.sha1(wires.encode()).hexdigest() if wires else ""
    design["nets"][name] = (pins, key)


# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

def signal_pins(master):
    return [(pin, view) for pin, view in master["pins"].items() if view["use"] == "SIGNAL"]


def is_output(view):
    return view["direction"] in ("OUTPUT", "INOUT")


def tie_low(design, net, masters, cells):
    """A net driven by a cell whose function is 0."""
    for inst, pin in design["nets"][net][0]:
        if inst == "PIN":
            continue
        master = design["components"][inst][0]
        if is_output(masters[master]["pins"][pin]):
            return cells.get(master, {}).get("functions", {}).get(pin) == "0"
    return False


def free_spares(design, masters, cells):
    """Cells whose outputs drive nothing and whose inputs all hang on a
    tie-low net, as the change scripts find them."""
    free = set()
    tie_nets = {}
    for inst, (master, _) in design["components"].items():
        view = masters[master]
        if view["class"] != "CORE":
            continue
        inputs = 0
        spare = True
        for pin, pin_view in signal_pins(view):
            net = design["pin_nets"].get((inst, pin))
            if is_output(pin_view):
                if net is not None and len(design["nets"][net][0]) > 1:
                    spare = False
            elif net is None:
                spare = False
            else:
                if net not in tie_nets:
                    tie_nets[net] = tie_low(design, net, masters, cells)
                if tie_nets[net]:
                    inputs += 1
                else:
                    spare = False
            if not spare:
                break
        if spare and inputs:
            free.add(inst)
    return free


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def place_um(design, inst):
    master, place = design["components"][inst]
    if place is None:
        return None
    return place[0] / design["dbu"], place[1] / design["dbu"], place[2]


def centre_um(design, inst, masters):
    x, y, orient = place_um(design, inst)
    width, height = masters[design["components"][inst][0]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def function_text(design, inst, masters, cells):
    """Each output of a used spare as the Liberty function of its nets."""
    master = design["components"][inst][0]
    cell = cells.get(master)
    if cell is None:
        return "no Liberty function"
    nets = {pin: design["pin_nets"].get((inst, pin), "open") for pin in masters[master]["pins"]}

    def substitute(expression):
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: nets.get(match.group(1), match.group(1)),
                            expression)
        return " ".join(expression.replace("*", " & ").replace("+", " | ").split())

    texts = []
    for pin, function in sorted(cell["functions"].items()):
        texts.append(f"{nets.get(pin, 'open')} = {substitute(function)}")
    state = cell["state"]
    if state and "next_state" in state:
        names = state["names"].split(",")[0].strip()
        texts.append(f"{names} <= {substitute(state['next_state'])} at {substitute(state.get('clocked_on', '?'))}")
    return "; ".join(texts)


def cluster_of(inst):
    match = CLUSTER.match(inst)
    return int(match.group(1)) if match else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def report_change(label, before, after, free_before, free_after, masters, cells):
    used = sorted(free_before - free_after, key=natural)
    returned = sorted((free_after - free_before) & set(before["components"]))
    print(f"\nChange {label}: {after['path']}")
    print(f"  spares used: {len(used)}, by master: " +
          ", ".join(f"{master} {count}" for master, count in
                    sorted(Counter(after["components"][name][0] for name in used).items())))
    if returned:
        print(f"  spares freed again: {len(returned)} ({', '.join(returned[:8])})")
    print(f"  {'cell':<16} {'master':<22} {'x_um':>9} {'y_um':>9} {'orient':<6} function")
    for inst in used:
        x, y, orient = place_um(after, inst)
        print(f"  {inst:<16} {after['components'][inst][0]:<22} {x:9.3f} {y:9.3f} {orient:<6} "
              f"{function_text(after, inst, masters, cells)}")

    # Nets whose pins or wires differ
    old_nets, new_nets = before["nets"], after["nets"]
    added = sorted(set(new_nets) - set(old_nets))
    removed = sorted(set(old_nets) - set(new_nets))
    reconnected = sorted(name for name in set(old_nets) & set(new_nets)
                         if sorted(old_nets[name][0]) != sorted(new_nets[name][0]))
    rewired = sorted(name for name in set(old_nets) & set(new_nets)
                     if old_nets[name][1] != new_nets[name][1])
    rerouted = sorted(set(added) | set(rewired))
    print(f"  nets: {len(added)} added, {len(removed)} removed, {len(reconnected)} with other pins, "
          f"{len(rerouted)} routed again")
    for name in rerouted:
        kind = "added" if name in added else ("pins" if name in reconnected else "wires")
        print(f"    {kind:<6} {name}")
    for name in removed:
        print(f"    removed {name}")
    unrouted = sorted(set(reconnected) - set(rewired))
    if unrouted:
        print(f"  nets with other pins but A's wires: {len(unrouted)} ({', '.join(unrouted[:8])})")
    return used


def report_near(label, patterns, design, free, masters, reach):
    regex = pattern_regex(patterns)
    group = [name for name, (_, place) in design["components"].items() if place and regex.match(name)]
    print(f"\nFree spares within {reach:g} um of {label} ({', '.join(patterns)}): ", end="")
    if not group:
        print("no cell matches")
        return False
    points = [centre_um(design, name, masters) for name in group]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    print(f"{len(group)} cells in x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")

    clusters = defaultdict(list)
    for inst in free:
        x, y = centre_um(design, inst, masters)
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        if distance <= reach:
            clusters[cluster_of(inst)].append((inst, x, y, distance))
    masters_free = Counter()
    print(f"  {'cluster':>7} {'x_um':>8} {'y_um':>8} {'nearest_um':>10} {'free':>5}")
    for cluster, cells in sorted(clusters.items(), key=lambda item: min(cell[3] for cell in item[1])):
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        print(f"  {'-' if cluster is None else cluster:>7} {x:8.1f} {y:8.1f} "
              f"{min(cell[3] for cell in cells):10.1f} {len(cells):5d}")
        masters_free.update(design["components"][cell[0]][0] for cell in cells)
    print(f"  free by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters_free.items())))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="A's routed DEF")
    parser.add_argument("--change", action="append", required=True, metavar="LABEL=DEF",
                        help="each change's routed DEF, in the order the changes are made")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--near", action="append", default=[], metavar="LABEL=PATTERN,...")
    parser.add_argument("--reach", type=float, default=25.0)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    cells = read_liberty(arguments.lib)
    if not masters or not cells:
        fail("no cell views read")
    steps = [("A", arguments.start)]
    for change in arguments.change:
        label, _, path = change.partition("=")
        if not path:
            fail(f"change '{change}' is not LABEL=DEF")
        steps.append((label, path))

    designs = []
    for label, path in steps:
        try:
            designs.append(read_def(path, masters))
        except Unreadable as error:
            fail(f"{path} cannot be read in full: {error}")

    # Spares taken by each change from the one before
    free = [free_spares(design, masters, cells) for design in designs]
    print(f"Spare use: A {steps[0][1]}, {len(free[0])} free spares")
    used = 0
    for index in range(1, len(designs)):
        used += len(report_change(steps[index][0], designs[index - 1], designs[index], free[index - 1],
                                  free[index], masters, cells))

    # What the last change leaves free next to the logic that later fixes would touch
    matched = True
    for near in arguments.near:
        label, _, patterns = near.partition("=")
        matched &= report_near(label, patterns.split(","), designs[-1], free[-1], masters, arguments.reach)
    if not matched:
        fail("a group of cells matches nothing")
    print(f"\nPASS spare use: {len(designs)} DEFs read in full, "
          f"{used} spares used in all, {len(free[-1])} left free")


if __name__ == "__main__":
    main()
