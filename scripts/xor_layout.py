#!/usr/bin/env python3
# =============================================================================
# xor_layout.py : stepping B's GDS against A's, by layer and cell
# =============================================================================

import argparse
import sys
import time
from collections import Counter

import klayout.db as db

# ASAP7 stream layers from M1 up. Every other layer is a base layer, which
# B must leave exactly as A has it.
ROUTING = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
BASE = {
    1: "well", 2: "fin", 3: "substrate", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active",
    12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 97: "SLVT", 98: "LVT",
    99: "SRAM DRC", 100: "boundary", 101: "text", 110: "SRAM VT", 235: "die area",
}
PURPOSES = {0: "", 2: " label", 251: " pin", 3: " net", 4: " blockage"}
ORIENTS = {"r0": "N", "r180": "S", "m0": "FS", "m90": "FN", "r90": "W", "r270": "E", "m45": "FW", "m135": "FE"}
SHOWN = 20


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_name(info):
    if info.layer in ROUTING:
        return f"{ROUTING[info.layer]}{PURPOSES.get(info.datatype, '')} {info.layer}/{info.datatype}"
    return f"{BASE.get(info.layer, 'layer')}{PURPOSES.get(info.datatype, '')} {info.layer}/{info.datatype}"


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

def wiring_cells(layout):
    """Via cells: every shape they hold, at any depth, is on a routing layer."""
    routing = {index for index in layout.layer_indexes() if layout.get_info(index).layer in ROUTING}
    base = [index for index in layout.layer_indexes() if index not in routing]
    wiring = set()
    for cell in layout.each_cell():
        if all(cell.bbox_per_layer(index).empty() for index in base) and not cell.bbox().empty():
            wiring.add(cell.cell_index())
    return wiring


def placements(layout):
    """Every cell's placed children, vias aside: master, place and orientation."""
    wiring = wiring_cells(layout)
    result = {}
    for cell in layout.each_cell():
        if cell.cell_index() in wiring:
            continue
        children = Counter()
        for inst in cell.each_inst():
            if inst.cell_index in wiring:
                continue
            child = layout.cell(inst.cell_index)
            trans = inst.cplx_trans
            corner = child.bbox().transformed(trans).p1 if not child.bbox().empty() else trans.disp
            array = (inst.na, inst.nb, str(inst.a), str(inst.b)) if inst.is_regular_array() else None
            name = inst.property(1)
            key = (child.name, corner.x, corner.y, trans.to_s().split()[0], array, name)
            children[key] += 1
        if children:
            result[cell.name] = children
    return result


def placement_text(key, dbu):
    master, x, y, rotation, array, name = key
    text = f"{master} at ({x * dbu:.3f}, {y * dbu:.3f}) {ORIENTS.get(rotation, rotation)}"
    if array:
        text += f" array {array[0]} x {array[1]}"
    return f"{name} {text}" if name else text


def compare_cells(layout_a, layout_b):
    """Placements only in A or only in B, by parent cell."""
    cells_a = placements(layout_a)
    cells_b = placements(layout_b)
    total = sum(sum(children.values()) for children in cells_a.values())
    differences = []
    for name in sorted(set(cells_a) | set(cells_b)):
        only_a = cells_a.get(name, Counter()) - cells_b.get(name, Counter())
        only_b = cells_b.get(name, Counter()) - cells_a.get(name, Counter())
        for key in sorted(only_a, key=str):
            differences.append((name, "A only", placement_text(key, layout_a.dbu)))
        for key in sorted(only_b, key=str):
            differences.append((name, "B only", placement_text(key, layout_b.dbu)))
    return total, len(cells_a), differences


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

def layer_infos(layout):
    return {(info.layer, info.datatype): info
            for info in (layout.get_info(index) for index in layout.layer_indexes())}


def layer_of(layout, info):
    index = layout.find_layer(info)
    return layout.insert_layer(info) if index is None else index


def xor_layers(layout_a, top_a, layout_b, top_b, infos, tile_um, threads):
    """Geometric XOR of every layer, flat and tiled."""
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    outputs = []
    for index, info in enumerate(infos):
        processor.input(f"a{index}", layout_a.begin_shapes(top_a, layer_of(layout_a, info)))
        processor.input(f"b{index}", layout_b.begin_shapes(top_b, layer_of(layout_b, info)))
        region = db.Region()
        outputs.append(region)
        processor.output(f"o{index}", region)
        processor.queue(f"_output(o{index}, a{index} ^ b{index})")
    processor.execute("xor")
    for region in outputs:
        region.merge()
    return outputs


def texts_of(layout, top, info):
    texts = Counter()
    shapes = layout.begin_shapes(top, layer_of(layout, info))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="A's GDS")
    parser.add_argument("--b", required=True, help="B's GDS")
    parser.add_argument("--top", help="top cell, if either file has several")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    start = time.time()
    layout_a, top_a = read(arguments.a, arguments.top)
    layout_b, top_b = read(arguments.b, arguments.top)
    if top_a.name != top_b.name:
        fail(f"top cells differ: {top_a.name} in A, {top_b.name} in B")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ: {layout_a.dbu} in A, {layout_b.dbu} in B")
    level = top_a.name
    print(f"XOR of {level}, B against A")
    print(f"  A  {arguments.a}")
    print(f"  B  {arguments.b}")

    # Cells
    placed, parents, differences = compare_cells(layout_a, layout_b)
    only_a = sum(1 for difference in differences if difference[1] == "A only")
    print(f"\nCells: {placed} placements in {parents} parent cells of A, vias aside; "
          f"{only_a} only in A and {len(differences) - only_a} only in B, by master, place and orientation")
    for parent, side, text in differences[:SHOWN]:
        print(f"  {parent:<12} {side:<6} {text}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")

    # Layers, tiled
    shapes_a = layer_infos(layout_a)
    shapes_b = layer_infos(layout_b)
    keys = sorted(set(shapes_a) | set(shapes_b), key=lambda key: (key[0] not in ROUTING, key))
    infos = [db.LayerInfo(*key) for key in keys]
    regions = xor_layers(layout_a, top_a, layout_b, top_b, infos, arguments.tile, arguments.threads)

    base_faults = []
    routing_changes = []
    print(f"\nLayers: XOR in tiles of {arguments.tile:g} um on {arguments.threads} threads")
    print(f"  {'layer':<22} {'kind':<8} {'polygons':>9} {'area_um2':>10} {'texts':>6}")
    for info, region in zip(infos, regions):
        texts = texts_of(layout_a, top_a, info)
        other = texts_of(layout_b, top_b, info)
        text_changes = sum(((texts - other) + (other - texts)).values())
        polygons = region.count()
        area = region.area() * layout_a.dbu ** 2
        kind = "routing" if info.layer in ROUTING else "base"
        print(f"  {layer_name(info):<22} {kind:<8} {polygons:9d} {area:10.3f} {text_changes:6d}")
        if polygons or text_changes:
            entry = f"{layer_name(info)} {polygons} polygons, {area:.3f} um2, {text_changes} texts"
            (routing_changes if kind == "routing" else base_faults).append(entry)

    print(f"\nRouting and via layers that differ: {len(routing_changes)}")
    for entry in routing_changes:
        print(f"  {entry}")
    print(f"Base layers that differ: {len(base_faults)}")
    for entry in base_faults:
        print(f"  {entry}")
    print(f"Elapsed {time.time() - start:.0f} s")

    if differences:
        print(f"FAIL xor {level}: {len(differences)} cell placements differ")
    for entry in base_faults:
        print(f"FAIL xor {level}: base layer {entry}")
    if differences or base_faults:
        sys.exit(1)
    print(f"PASS xor {level}: every base layer and cell as in A, "
          f"{len(routing_changes)} routing and via layers differ")


if __name__ == "__main__":
    main()
