#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# KIT LIMITS
# From the SG13G2 Process Specification (Rev. 1.2), section 2.15 "Maximum Current Densities": average DC
# current for 11 years of operation at 105 C (appendix A.v). A metal line up to the narrow width carries a
# fixed current, a wider one a current per um of width. Vias are per cut.
SOURCE = 'SG13G2 Process Specification (Rev. 1.2), section 2.15 "Maximum Current Densities"'
CONDITION = "average DC current, 11 years at 105 C"

METAL_LIMITS = {            # mA/um above the narrow width, narrow width um, mA up to it
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.30, 0.60),
    "Metal3": (2.0, 0.30, 0.60),
    "Metal4": (2.0, 0.30, 0.60),
    "Metal5": (2.0, 0.30, 0.60),
    "TopMetal1": (15.0, 0.0, 0.0),
    "TopMetal2": (16.0, 0.0, 0.0),
}
VIA_LIMITS = {              # mA per cut
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
BUCKET = 20000              # index grid, database units
VIA_REACH = 1.0             # um


class CheckError(Exception):
    pass


def read_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path.read_text()


# TECHNOLOGY LEF
def read_tech(path):
    """Layers in order with their type and DC current density, and the cut count of each LEF via."""
    text = read_file(path)
    layers = []
    lef_limits = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
        if not kind:
            continue
        layers.append((match.group(1), kind.group(1)))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", match.group(2), re.M)
        if density:
            lef_limits[match.group(1)] = float(density.group(1))
    cut_layers = {name for name, kind in layers if kind == "CUT"}
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\b", text, re.S | re.M | re.I):
        cuts = 0
        current = None
        for line in match.group(2).splitlines():
            layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if layer:
                current = layer.group(1)
            elif current in cut_layers and re.match(r"\s*RECT\b", line):
                cuts += 1
        vias[match.group(1)] = cuts
    if not layers:
        raise CheckError(f"no layers in {path}")
    return layers, lef_limits, vias


def cut_between(layers):
    """Cut layer between each pair of adjacent routing layers."""
    routing = [(index, name) for index, (name, kind) in enumerate(layers) if kind == "ROUTING"]
    pairs = {}
    for (index_low, low), (index_high, high) in zip(routing, routing[1:]):
        cuts = [name for name, kind in layers[index_low + 1:index_high] if kind == "CUT"]
        if len(cuts) == 1:
            pairs[(low, high)] = cuts[0]
            pairs[(high, low)] = cuts[0]
    return pairs


# CELL LEF
def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_file(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# DEF
def def_section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"no {name} section in {path}")
        return ""
    return match.group(1)


def read_def_vias(text, path, lef_vias):
    """Cut count and half extent (x, y) of each via of the DEF's VIAS section."""
    vias = {}
    for entry in def_section(text, "VIAS", path, required=False).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise CheckError(f"unparsed via in {path}: {entry[:80]}")
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
        cut = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", entry)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", entry)
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        if cut:
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            cut_x, cut_y = int(cut.group(1)), int(cut.group(2))
            space_x, space_y = (int(value) for value in spacing.groups()) if spacing else (0, 0)
            extra = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
            array_x = (columns * cut_x + (columns - 1) * space_x) / 2
            array_y = (rows * cut_y + (rows - 1) * space_y) / 2
            vias[name.group(1)] = (rows * columns, (array_x + extra[0], array_y + extra[1]),
                                   (array_x + extra[2], array_y + extra[3]))
            continue
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rects:
            raise CheckError(f"via {name.group(1)} in {path} has neither a rule nor rectangles")
        cuts = sum(1 for rect in rects if re.match(r"(Via\d|TopVia\d|Cont)$", rect[0]))
        half_x = max(max(abs(int(rect[1])), abs(int(rect[3]))) for rect in rects)
        half_y = max(max(abs(int(rect[2])), abs(int(rect[4]))) for rect in rects)
        vias[name.group(1)] = (cuts, (half_x, half_y), (half_x, half_y))
    for name, cuts in lef_vias.items():
        vias.setdefault(name, (cuts, (0, 0), (0, 0)))
    return vias


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_supply(text, path, nets, via_table, layer_names):
    """Wire rectangles (layer, x0, y0, x1, y1) and vias (lower layer, upper layer, x, y, cuts, half x, half y)
    of each supply net's special wiring."""
    body = def_section(text, "SPECIALNETS", path)
    wires = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    via_layers = {}
    for entry in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for part in re.split(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+", entry)[1:]:
            tokens = part.split()
            if len(tokens) < 2 or tokens[0] not in layer_names or not re.fullmatch(r"\d+", tokens[1]):
                raise CheckError(f"unparsed special wire of {net} in {path}: {part.strip()[:80]}")
            layer, width = tokens[0], int(tokens[1])
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
            if rect:
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                wires[net].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            if "POLYGON" in part:
                raise CheckError(f"POLYGON on {layer} of {net} in {path} is not read")
            points = []
            position = 0
            for match in POINT.finditer(part):
                x = points[-1][0] if match.group(1) == "*" else int(match.group(1))
                y = points[-1][1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                position = match.end()
            tail = part[position:].split()
            if tail and not tail[0].startswith("+"):
                name = tail[0]
                if name not in via_table:
                    raise CheckError(f"unknown via {name} on {net} in {path}")
                cuts, below, above = via_table[name]
                if name not in via_layers:
                    via_layers[name] = via_layer_pair(text, name, layer)
                low, high = via_layers[name]
                x, y = points[-1]
                half_x = max(below[0], above[0])
                half_y = max(below[1], above[1])
                vias[net].append((low, high, x, y, cuts, half_x, half_y))
                # Each via's own metal on both layers joins the wires.
                for via_layer, (metal_x, metal_y) in ((low, below), (high, above)):
                    if metal_x and metal_y:
                        wires[net].append((via_layer, int(x - metal_x), int(y - metal_y),
                                           int(x + metal_x), int(y + metal_y)))
                points = points[:-1] if len(points) > 1 else []
            half = width // 2
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax != bx and ay != by:
                    raise CheckError(f"diagonal special wire of {net} in {path}")
                if ay == by:
                    wires[net].append((layer, min(ax, bx), ay - half, max(ax, bx), ay + half))
                else:
                    wires[net].append((layer, ax - half, min(ay, by), ax + half, max(ay, by)))
    for net in nets:
        if not wires[net]:
            raise CheckError(f"no special wires of {net} in {path}")
    return wires, vias


def via_layer_pair(text, name, wire_layer):
    definition = re.search(rf"^\s*-\s+{re.escape(name)}\s.*?\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", text, re.M)
    if definition:
        return definition.group(1), definition.group(2)
    raise CheckError(f"via {name} has no LAYERS in the DEF (on {wire_layer})")


def read_instances(text, path, sizes):
    """Bounding box of every placed component, to tell the metal inside cells from a stray segment."""
    boxes = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    dbu = int(units.group(1))
    for match in pattern.finditer(def_section(text, "COMPONENTS", path)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise CheckError(f"no LEF size for {master} ({name})")
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, int(x), int(y), int(x) + width, int(y) + height))
    return boxes


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, item, x0, y0, x1, y1):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.cells[(bx, by)].append(item)

    def near(self, x, y):
        return self.cells.get((int(x) // BUCKET, int(y) // BUCKET), ())


# CURRENTS
def metal_ratio(layer, current_ma, width_um):
    density, narrow, fixed = METAL_LIMITS[layer]
    if width_um <= narrow:
        return current_ma / fixed, fixed / width_um
    return current_ma / (density * width_um), density


def check_net(net, csv_path, wires, vias, instances, cuts_of, dbu):
    if not Path(csv_path).is_file():
        raise CheckError(f"missing file {csv_path}")
    wire_index = defaultdict(Index)
    for number, (layer, x0, y0, x1, y1) in enumerate(wires):
        wire_index[layer].add(number, x0, y0, x1, y1)
    via_index = defaultdict(Index)
    reach = VIA_REACH * dbu
    for number, (low, high, x, y, cuts, half_x, half_y) in enumerate(vias):
        via_index[(low, high)].add(number, int(x - half_x - reach), int(y - half_y - reach),
                                   int(x + half_x + reach), int(y + half_y + reach))
    cell_index = Index()
    for number, box in enumerate(instances):
        cell_index.add(number, *box[1:])

    worst = {}
    over = defaultdict(int)
    counted = defaultdict(int)
    in_cells = defaultdict(lambda: [0, 0.0])
    via_current = defaultdict(float)
    via_segments = defaultdict(int)
    segments = 0
    with open(csv_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"unexpected header in {csv_path}: {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[0], float(row[1]), float(row[2]), row[3],
                                                           float(row[4]), float(row[5]), float(row[6]))
            except (ValueError, IndexError):
                raise CheckError(f"unparsed line {line_number} of {csv_path}: {','.join(row)[:80]}")
            segments += 1
            current = abs(amperes) * 1000.0
            x0, y0, x1, y1 = x0 * dbu, y0 * dbu, x1 * dbu, y1 * dbu
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if layer0 == layer1:
                if layer0 not in METAL_LIMITS:
                    raise CheckError(f"no limit for layer {layer0} (line {line_number} of {csv_path})")
                horizontal = abs(x1 - x0) >= abs(y1 - y0)
                along = []
                across = []
                for number in set(wire_index[layer0].near(middle_x, middle_y)):
                    _, rx0, ry0, rx1, ry1 = wires[number]
                    if not (rx0 - 1 <= middle_x <= rx1 + 1 and ry0 - 1 <= middle_y <= ry1 + 1):
                        continue
                    length, cross = (rx1 - rx0, ry1 - ry0) if horizontal else (ry1 - ry0, rx1 - rx0)
                    (along if length >= cross else across).append(cross)
                if along or across:
                    width = (max(along) if along else min(across)) / dbu
                    ratio, limit = metal_ratio(layer0, current, width)
                    key = (layer0, "wire")
                    place = (x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
                    record = (ratio, current, width, current / width, limit, place)
                else:
                    inside_cell(cell_index, instances, middle_x, middle_y, layer0, line_number, csv_path)
                    in_cells[layer0][0] += 1
                    in_cells[layer0][1] = max(in_cells[layer0][1], current)
                    continue
            else:
                cut = cuts_of.get((layer0, layer1))
                if cut is None or cut not in VIA_LIMITS:
                    raise CheckError(f"no limit for a via from {layer0} to {layer1} "
                                     f"(line {line_number} of {csv_path})")
                pair = (layer0, layer1) if (layer0, layer1) in via_index else (layer1, layer0)
                # The solver joins a via to a node of each layer near it, up to about 1 um off its metal, so
                # either end may lie beside it, and the nearest via of that pair is taken. A long via array
                # becomes several parallel segments, so the via carries the sum of theirs.
                best = None
                for px, py in ((x0, y0), (x1, y1), (middle_x, middle_y)):
                    for number in set(via_index[pair].near(px, py)):
                        _, _, vx, vy, cuts, half_x, half_y = vias[number]
                        if abs(vx - px) <= half_x + reach and abs(vy - py) <= half_y + reach:
                            distance = abs(vx - px) + abs(vy - py)
                            if best is None or distance < best[0]:
                                best = (distance, number)
                if best is None:
                    inside_cell(cell_index, instances, middle_x, middle_y, cut, line_number, csv_path)
                    in_cells[cut][0] += 1
                    in_cells[cut][1] = max(in_cells[cut][1], current)
                    continue
                via_current[(cut, best[1])] += current
                via_segments[cut] += 1
                continue
            counted[key] += 1
            if ratio > 1.0:
                over[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = record
    if segments == 0:
        raise CheckError(f"no segments in {csv_path}")

    # VIAS
    for (cut, number), current in via_current.items():
        _, _, vx, vy, cuts, _, _ = vias[number]
        if cuts == 0:
            raise CheckError(f"via without cuts at ({vx / dbu:.3f}, {vy / dbu:.3f}) on {net}")
        key = (cut, "via")
        ratio = current / (VIA_LIMITS[cut] * cuts)
        counted[key] += 1
        if ratio > 1.0:
            over[key] += 1
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, current, cuts, current / cuts, VIA_LIMITS[cut], (vx / dbu, vy / dbu))
    return segments, worst, over, counted, in_cells, via_segments


def inside_cell(cell_index, instances, x, y, layer, line_number, csv_path):
    for number in cell_index.near(x, y):
        _, x0, y0, x1, y1 = instances[number]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return
    raise CheckError(f"segment on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) is on no supply wire, via or cell "
                     f"(line {line_number} of {csv_path})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        layers, lef_limits, lef_vias = read_tech(args.tech_lef)
        cuts_of = cut_between(layers)
        layer_names = {name for name, _ in layers}

        # LIMITS AGAINST THE LEF
        print(f"current_density: limits from the {SOURCE}, {CONDITION}")
        for layer in list(METAL_LIMITS) + list(VIA_LIMITS):
            kit = METAL_LIMITS[layer][0] if layer in METAL_LIMITS else VIA_LIMITS[layer]
            lef = lef_limits.get(layer)
            if lef is None:
                raise CheckError(f"no DCCURRENTDENSITY for {layer} in {args.tech_lef}")
            if abs(lef - kit) > 1e-9:
                raise CheckError(f"{layer}: the process specification gives {kit}, the technology LEF {lef}")
        print("current_density: the technology LEF's DCCURRENTDENSITY AVERAGE values are the same")

        text = read_file(args.def_file)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise CheckError(f"no UNITS in {args.def_file}")
        dbu = int(units.group(1))
        via_table = read_def_vias(text, args.def_file, lef_vias)
        wires, vias = read_supply(text, args.def_file, set(args.nets), via_table, layer_names)
        instances = read_instances(text, args.def_file, read_cell_sizes(args.lef))
        del text
        results = {}
        for net in args.nets:
            results[net] = check_net(net, Path(args.currents) / f"{net}.current.csv", wires[net], vias[net],
                                     instances, cuts_of, dbu)
    except (CheckError, OSError, ValueError) as error:
        print(f"current_density: FAIL {error}")
        return 1

    # TABLE
    order = [name for name, kind in layers]
    print(f"current_density: {args.def_file}, currents from {args.currents}")
    print("current_density: the worst segment of each net and layer. Metals in mA/um of width (the limit of a "
          "narrow line is its fixed current over its width), vias in mA per cut with the current of all the "
          "via's segments, placed at the via's centre and counted over the limit by via.")
    print(f"{'net':<5} {'layer':<10} {'segments':>9} {'worst mA':>10} {'width um':>9} {'density':>10} "
          f"{'limit':>8} {'ratio':>7} {'over':>5}  place (um)")
    total_over = 0
    worst_ratio = 0.0
    for net in args.nets:
        segments, worst, over, counted, in_cells, via_segments = results[net]
        for key in sorted(worst, key=lambda key: order.index(key[0])):
            ratio, current, size, density, limit, place = worst[key]
            if key[1] == "wire":
                size_text, unit = f"{size:.2f}", "mA/um"
            else:
                size_text, unit = f"{size} cuts", "mA/cut"
            where = " ".join(f"{value:.2f}" for value in place)
            count = counted[key] if key[1] == "wire" else via_segments[key[0]]
            print(f"{net:<5} {key[0]:<10} {count:>9} {current:>10.4f} {size_text:>9} {density:>10.4f} "
                  f"{limit:>8.2f} {ratio:>7.4f} {over[key]:>5}  {where} ({unit})")
            total_over += over[key]
            worst_ratio = max(worst_ratio, ratio)
        for layer in sorted(in_cells, key=order.index):
            count, largest = in_cells[layer]
            print(f"{net:<5} {layer:<10} {count:>9} {largest:>10.4f}  inside cells, on the kit's own pin metal "
                  "and not on a supply wire of the DEF, so not rated")
        print(f"current_density: {net} {segments} segments read")
    print(f"figure current_density_worst_ratio {worst_ratio:.4f}")
    if total_over:
        print(f"current_density: FAIL {total_over} segments or vias over the kit's limit, worst at {worst_ratio:.2f} "
              f"times it ({SOURCE})")
        return 1
    print(f"current_density: PASS no segment over the kit's limit, worst at {worst_ratio:.4f} times it ({SOURCE})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
