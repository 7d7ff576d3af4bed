#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import Design, LayoutError, read_lef_macros, read_text, section

PREFIX = "u_core.u_register_file.u_revision.u_bit"
BITS = 8
HALVES = {"u_high": ("sg13g2_tiehi", 1), "u_low": ("sg13g2_tielo", 0)}
ROW_HEIGHT_UM = 3.78
PAIR_ROWS = 3               # the two halves at most this many rows apart
PAIR_ACROSS_UM = 20.0       # and at most this far apart along the row, centre to centre
# The read logic has no names of its own after synthesis, so a pair is beside it when every load of its bit,
# the ID read gate, lies close to both halves. A metal-only change moves a bit to the other half, which then
# drives the same loads. The pairs of release 1.3's placement stood one row and at most 15.8 um apart along
# it, with loads at most 5.7 um from the driving half, so each half lies within 25.28 um of every load.
PAIR_SPREAD_UM = ROW_HEIGHT_UM + 15.8
DRIVER_LOAD_UM = 5.7
LOAD_UM = PAIR_SPREAD_UM + DRIVER_LOAD_UM   # either half to every load, centre to centre, Manhattan


# EXPECTED ID
def expected_id(bench, constant, rtl):
    """The full ID, and where it was read. The bench's constant is taken when a bench is given."""
    if bench:
        text = read_text(bench)
        match = re.search(rf"\b{re.escape(constant)}\s*=\s*32'h([0-9a-fA-F_]+)\s*;", text)
        if not match:
            raise LayoutError(f"no constant {constant} = 32'h... in {bench}")
        return int(match.group(1).replace("_", ""), 16), f"{bench} ({constant})"
    if rtl:
        text = read_text(rtl)
        design = re.search(r"\bDESIGN_ID\s*=\s*24'h([0-9a-fA-F_]+)\s*;", text)
        revision = re.search(r"\bREVISION\s*=\s*8'h([0-9a-fA-F_]+)\s*;", text)
        if not design or not revision:
            raise LayoutError(f"no DESIGN_ID = 24'h... and REVISION = 8'h... in {rtl}")
        value = int(design.group(1).replace("_", ""), 16) << 8 | int(revision.group(1).replace("_", ""), 16)
        return value, f"{rtl} (DESIGN_ID and REVISION)"
    raise LayoutError("no expected ID: give --bench with --constant, or --rtl")


# CONNECTIONS
def revision_nets(design):
    """Every net that touches a revision cell, as lists of (instance, pin); a PIN is ('PIN', name)."""
    _, body = section(design.text, "NETS", design.path)
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
        if "u_revision" not in match.group(2):
            continue
        head = match.group(2).split("+")[0]
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if any(instance.startswith(PREFIX) for instance, _ in pins):
            nets[match.group(1)] = pins
    return nets


def centre(design, sizes, name):
    component = design.components[name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return design.um(component["x"]) + width / 2, design.um(component["y"]) + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bench", help="testbench that holds the expected ID as a named constant")
    parser.add_argument("--constant", default="ID_VALUE")
    parser.add_argument("--rtl", help="register file whose DESIGN_ID and REVISION give the expected ID")
    args = parser.parse_args()

    try:
        expected, source = expected_id(args.bench, args.constant, args.rtl)
        macros = read_lef_macros(args.lef)
        design = Design(args.def_file)
        nets = revision_nets(design)
    except (LayoutError, OSError, ValueError) as error:
        print(f"revision_cells: FAIL {error}")
        return 1
    sizes = {name: (macro["width"], macro["height"]) for name, macro in macros.items()}
    components = {name.replace("\\", ""): name for name in design.components}

    # CELLS
    faults = []
    found = {}
    for bit in range(BITS):
        for half, (master, _) in HALVES.items():
            name = f"{PREFIX}{bit}.{half}"
            if name not in components:
                faults.append(f"{name} is missing")
                continue
            component = design.components[components[name]]
            if component["master"] != master:
                faults.append(f"{name} is a {component['master']}, not a {master}")
            elif component["status"] not in ("PLACED", "FIXED"):
                faults.append(f"{name} is not placed")
            elif component["master"] not in sizes:
                faults.append(f"no LEF for {component['master']}")
            else:
                found[(bit, half)] = components[name]

    # DRIVERS AND LOADS
    loads = {}
    for net, pins in nets.items():
        drivers = [instance for instance, _ in pins if instance.startswith(PREFIX)]
        others = [(instance, pin) for instance, pin in pins if not instance.startswith(PREFIX)]
        if len(drivers) > 1:
            faults.append(f"net {net} joins {len(drivers)} revision cells: {', '.join(drivers)}")
            continue
        if others:
            loads[drivers[0]] = (net, others)

    # PAIRS
    rows = []
    value = 0
    for bit in range(BITS):
        if (bit, "u_high") not in found or (bit, "u_low") not in found:
            continue
        high, low = found[(bit, "u_high")], found[(bit, "u_low")]
        driving = [half for half, name in (("u_high", high), ("u_low", low)) if name.replace("\\", "") in loads]
        high_x, high_y = centre(design, sizes, high)
        low_x, low_y = centre(design, sizes, low)
        rows_apart = abs(high_y - low_y) / ROW_HEIGHT_UM
        across = abs(high_x - low_x)
        if rows_apart > PAIR_ROWS + 1e-6 or across > PAIR_ACROSS_UM:
            faults.append(f"bit {bit}: the pair is {rows_apart:.1f} rows and {across:.2f} um apart "
                          f"(at most {PAIR_ROWS} rows and {PAIR_ACROSS_UM} um)")
        if len(driving) != 1:
            faults.append(f"bit {bit}: {'both halves drive' if driving else 'neither half drives'} a load")
            continue
        half = driving[0]
        open_half = "u_low" if half == "u_high" else "u_high"
        bit_value = HALVES[half][1]
        value |= bit_value << bit
        driver = high if half == "u_high" else low
        driver_x, driver_y = (high_x, high_y) if half == "u_high" else (low_x, low_y)
        partner_x, partner_y = (low_x, low_y) if half == "u_high" else (high_x, high_y)
        net, load_pins = loads[driver.replace("\\", "")]
        farthest = 0.0
        partner_farthest = 0.0
        load_text = []
        for instance, pin in load_pins:
            if instance == "PIN":
                faults.append(f"bit {bit}: net {net} reaches the port {pin}")
                continue
            if instance not in components or components[instance] not in design.components:
                faults.append(f"bit {bit}: load {instance} of net {net} is not in the DEF")
                continue
            load = components[instance]
            if design.components[load]["master"] not in sizes or design.components[load]["x"] is None:
                faults.append(f"bit {bit}: load {instance} has no LEF size or place")
                continue
            load_x, load_y = centre(design, sizes, load)
            distance = abs(load_x - driver_x) + abs(load_y - driver_y)
            farthest = max(farthest, distance)
            partner_farthest = max(partner_farthest, abs(load_x - partner_x) + abs(load_y - partner_y))
            load_text.append(f"{instance}/{pin} {design.components[load]['master']}")
        if farthest > LOAD_UM:
            faults.append(f"bit {bit}: {half} is {farthest:.1f} um from its load (at most {LOAD_UM:.1f} um)")
        if partner_farthest > LOAD_UM:
            faults.append(f"bit {bit}: {open_half}, the open half, is {partner_farthest:.1f} um from its bit's "
                          f"load (at most {LOAD_UM:.1f} um)")
        rows.append((bit, bit_value, half, high_x, high_y, low_x, low_y, rows_apart, across, farthest,
                     partner_farthest, ", ".join(load_text)))

    # TABLE
    print(f"revision_cells: {design.path}")
    print(f"revision_cells: expected ID 0x{expected:08X} from {source}")
    print(f"{'bit':>3} {'value':>5} {'driver':<7} {'u_high (um)':>20} {'u_low (um)':>20} {'rows':>5} "
          f"{'across um':>9} {'load um':>8} {'open um':>8}  loads")
    for bit, bit_value, half, high_x, high_y, low_x, low_y, rows_apart, across, farthest, partner, load_text in rows:
        print(f"{bit:>3} {bit_value:>5} {half:<7} {f'{high_x:.2f}, {high_y:.2f}':>20} "
              f"{f'{low_x:.2f}, {low_y:.2f}':>20} {rows_apart:>5.1f} {across:>9.2f} {farthest:>8.1f} {partner:>8.1f}"
              f"  {load_text}")
    if rows:
        print(f"figure revision_load_largest_um {max(row[9] for row in rows):.1f}")
        print(f"figure revision_open_largest_um {max(row[10] for row in rows):.1f}")
    expected_revision = expected & 0xFF
    if len(rows) == BITS and value != expected_revision:
        faults.append(f"the cells give revision 0x{value:02X}, the expected ID 0x{expected:08X} has "
                      f"0x{expected_revision:02X}")
    rule = (f"pairs within {PAIR_ROWS} rows and {PAIR_ACROSS_UM} um, one half driving, "
            f"loads within {LOAD_UM:.1f} um of both halves")
    for fault in faults:
        print(f"revision_cells: {fault}")
    if faults:
        print(f"revision_cells: FAIL {len(faults)} faults ({rule})")
        return 1
    print(f"revision_cells: PASS 16 cells, revision 0x{value:02X}, ID 0x{expected:08X} ({rule})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
