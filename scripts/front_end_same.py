#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

FRONT_END = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "ThickGateOx", "SalBlock", "TRANS"]
# Every datatype of a front-end layer is compared, drawing and fill alike. The layer map gives each of the
# GDS's usual datatypes a layer of its own and sends the rest to one layer, which must stay empty.
DATATYPES = 256
LISTED = 10                 # differences listed for each kind


class CheckError(Exception):
    pass


# LAYER NUMBERS
def front_end_numbers(lyp):
    """GDS layer number of each front-end layer, from the kit's layer properties (entries NAME.PURPOSE)."""
    path = Path(lyp)
    if not path.is_file():
        raise CheckError(f"missing file {lyp}")
    numbers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", path.read_text(), re.S):
        name = re.search(r"<name>\s*([^<.]+)\.[^<]*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source and name.group(1) in FRONT_END:
            numbers.setdefault(name.group(1), set()).add(int(source.group(1)))
    missing = [layer for layer in FRONT_END if layer not in numbers]
    if missing:
        raise CheckError(f"no layer number for {', '.join(missing)} in {lyp}")
    several = [f"{layer} {sorted(found)}" for layer, found in numbers.items() if len(found) > 1]
    if several:
        raise CheckError(f"more than one layer number for {', '.join(several)} in {lyp}")
    return {layer: found.pop() for layer, found in numbers.items()}


# READING
def read_front_end(path, numbers):
    """The GDS's cells with the front-end layers only. Returns the layout and {(layer, datatype): index};
    datatype None stands for the layer that collects datatypes from DATATYPES up."""
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    layer_map = db.LayerMap()
    indexes = {}
    index = 0
    for number in sorted(numbers.values()):
        for datatype in range(DATATYPES):
            layer_map.map(db.LayerInfo(number, datatype), index, db.LayerInfo(number, datatype))
            indexes[number, datatype] = index
            index += 1
        layer_map.map(db.LayerInfo(number, DATATYPES), db.LayerInfo(number, 65535), index,
                      db.LayerInfo(number, DATATYPES))
        indexes[number, None] = index
        index += 1
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    found = {}
    for key, mapped in indexes.items():
        info = db.LayerInfo(key[0], DATATYPES if key[1] is None else key[1])
        layer = layout.find_layer(info)
        if layer is not None:
            found[key] = layer
    return layout, found


def carrying_cells(layout, layers):
    """Names of the cells that hold front-end shapes themselves or below them."""
    carries = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = any(not cell.shapes(layer).is_empty() for layer in layers.values())
        carries[index] = own or any(carries[child] for child in cell.each_child_cell())
    return {layout.cell(index).name for index, carrying in carries.items() if carrying}


def instances(layout, cell, names):
    """Instances of the named cells in a cell, each as its child, transformation and array, counted."""
    found = Counter()
    for instance in cell.each_inst():
        child = instance.cell.name
        if child not in names:
            continue
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        found[child, str(instance.cplx_trans), array] += 1
    return found


def texts(shapes):
    return sorted(str(shape.text) for shape in shapes.each() if shape.is_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="GDS whose front-end layers must be kept")
    parser.add_argument("--gds", required=True, help="GDS to compare with it")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for the layer numbers")
    args = parser.parse_args()
    start = time.time()
    try:
        numbers = front_end_numbers(args.lyp)
        reference, reference_layers = read_front_end(args.reference, numbers)
        layout, layout_layers = read_front_end(args.gds, numbers)
    except (CheckError, RuntimeError) as error:
        print(f"front_end_same: FAIL {error}")
        return 1
    read_time = time.time() - start
    names = {number: layer for layer, number in numbers.items()}
    print(f"front_end_same: reference {args.reference}")
    print(f"front_end_same: compared {args.gds}")
    print("front_end_same: layers " + ", ".join(f"{layer} {number}" for layer, number in numbers.items())
          + f", every datatype, read in {read_time:.1f} s")
    differences = []

    # TOP CELLS AND UNITS
    if reference.dbu != layout.dbu:
        differences.append(f"database unit {layout.dbu} um against {reference.dbu} um")
    tops = [[cell.name for cell in side.top_cells()] for side in (reference, layout)]
    if len(tops[0]) != 1 or tops[0] != tops[1]:
        differences.append(f"top cells {', '.join(tops[1])} against {', '.join(tops[0])}")
    for side, side_layers, label in ((reference, reference_layers, "reference"), (layout, layout_layers, "compared")):
        for (number, datatype), layer in side_layers.items():
            if datatype is None and any(not cell.shapes(layer).is_empty() for cell in side.each_cell()):
                differences.append(f"{label} GDS has {names[number]} shapes on datatypes {DATATYPES} and up, "
                                   f"which are not compared")

    # CELLS
    # Each cell that either file defines with front-end shapes in or below it: its own shapes on every
    # front-end layer and datatype, and its instances of such cells with their transformations.
    carrying = carrying_cells(reference, reference_layers) | carrying_cells(layout, layout_layers)
    keys = sorted(set(reference_layers) | set(layout_layers),
                  key=lambda key: (key[0], DATATYPES if key[1] is None else key[1]))
    counts = {key: [0, 0, 0, 0, set()] for key in keys}   # shapes in cells and in the top, each side; cells
    differing_cells = set()
    compared_instances = 0
    for name in sorted(carrying):
        cells = [side.cell(name) for side in (reference, layout)]
        if cells[0] is None or cells[1] is None:
            side = "compared" if cells[0] is None else "reference"
            differences.append(f"cell {name} with front-end shapes only in the {side} GDS")
            differing_cells.add(name)
            continue
        for key in keys:
            shapes = []
            for side, cell, side_layers in ((0, cells[0], reference_layers), (1, cells[1], layout_layers)):
                layer = side_layers.get(key)
                shapes.append(cell.shapes(layer) if layer is not None else None)
                size = shapes[-1].size() if shapes[-1] is not None else 0
                counts[key][side] += size
                if name in tops[side]:
                    counts[key][2 + side] += size
                if size:
                    counts[key][4].add(name)
            sizes = [part.size() if part is not None else 0 for part in shapes]
            if not any(sizes):
                continue
            label = f"{names[key[0]]} {key[0]}/{'over' if key[1] is None else key[1]}"
            regions = [db.Region(part) if part is not None else db.Region() for part in shapes]
            xor = regions[0] ^ regions[1]
            if sizes[0] != sizes[1] or not xor.is_empty():
                differences.append(f"cell {name} {label}: {sizes[1]} shapes against {sizes[0]}, "
                                   f"{xor.count()} polygons of difference ({xor.area() * layout.dbu ** 2:.3f} um2)")
                differing_cells.add(name)
            elif texts(shapes[0]) != texts(shapes[1]):
                differences.append(f"cell {name} {label}: the texts differ")
                differing_cells.add(name)
        placed = [instances(side, cell, carrying) for side, cell in ((reference, cells[0]), (layout, cells[1]))]
        compared_instances += sum(placed[1].values())
        if placed[0] != placed[1]:
            missing = placed[0] - placed[1]
            extra = placed[1] - placed[0]
            differing_cells.add(name)
            differences.append(f"cell {name}: {sum(missing.values())} instances of the reference missing, "
                               f"{sum(extra.values())} not in the reference")
            for label, found in (("missing", missing), ("extra", extra)):
                for (child, transformation, array), count in sorted(found.items())[:LISTED]:
                    differences.append(f"cell {name}: {label} instance of {child} at {transformation}"
                                       + (f" array {array}" if array else "")
                                       + (f" ({count} times)" if count > 1 else ""))

    # COUNTS
    print(f"{'layer':<12} {'gds':>7} {'cells':>6} {'reference shapes':>17} {'compared shapes':>16} "
          f"{'reference top':>14} {'compared top':>13} {'differing cells':>16}")
    for key in keys:
        in_reference, in_layout, top_reference, top_layout, holders = counts[key]
        if not (in_reference or in_layout):
            continue
        differing = sum(1 for name in holders if name in differing_cells)
        datatype = "over" if key[1] is None else key[1]
        print(f"{names[key[0]]:<12} {f'{key[0]}/{datatype}':>7} {len(holders):>6} {in_reference:>17} {in_layout:>16} "
              f"{top_reference:>14} {top_layout:>13} {differing:>16}")
    elapsed = time.time() - start
    print(f"figure front_end_cells {len(carrying)}")
    print(f"figure front_end_instances {compared_instances}")
    print(f"figure front_end_differences {len(differences)}")
    print(f"figure front_end_seconds {elapsed:.1f}")
    summary = (f"{len(carrying)} cells with front-end shapes, {compared_instances} of their instances, "
               f"{sum(counts[key][1] for key in keys)} front-end shapes in cell definitions, in {elapsed:.1f} s")
    if differences:
        for difference in differences:
            print(f"front_end_same: {difference}")
        print(f"front_end_same: FAIL {len(differences)} differences ({len(differing_cells)} cells): {summary}")
        return 1
    print(f"front_end_same: PASS front-end layers equal: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
