#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

# TARGETS
UTILIZATION = 0.52
ASPECT = 3.5
TREE_AND_REPAIR = 0.15          # share of logic area added by the clock tree and timing repair
# The core outline that 52% gave at RTL freeze (run 010) stays, so that the die keeps its area goal. The
# netlist's estimate is only reported against it.
FROZEN_CORE = (6349.44, 1814.4)

# PAD RING
BONDPAD_AND_SEAL = 140.0        # die edge to the pad's outer edge
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
RING_CLEARANCE = 50.0           # pad's inner edge to the core: power ring and pad wires

# MACRO ROWS
MACRO_SPACING = 40.0            # between macros of one row, kept free of cells
PIN_KEEPOUT = 7.56              # two rows in front of the pin edge, for pin access
SIDE_KEEPOUT = 20.0
MIN_CHANNEL = 300.0
MIN_GAP = 200.0

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

NORTH_PADS = ("IOVSS IOVDD VDD VSS ref_sdin ref_lrclk ref_bclk IOVDD IOVSS mic_sdout mic_sdin mic_fsync "
              "mic_bclk clk rst_n VSS VSS VDD spi_miso spi_mosi spi_cs_n spi_sclk VDD IOVDD IOVSS").split()
SOUTH_PADS = ("IOVSS IOVDD VDD VSS gpio_irq gpio_status[0] gpio_status[1] gpio_status[2] gpio_status[3] "
              "IOVDD IOVSS VDD VSS test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1] "
              "VSS VDD IOVDD IOVSS").split()
SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

# Rows west to east, None a gap that takes the spare width
NORTH_ROW = ["taps_m0_even", "taps_m1_even", None, "history", None, "taps_m2_even", "taps_m3_even"]
SOUTH_ROW = ["taps_m0_odd", "taps_m1_odd", None, "frames", "coef", "window", None, "taps_m2_odd", "taps_m3_odd"]
MACRO_MASTERS = {
    "taps": "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "history": "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "frames": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "coef": "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "window": "RM_IHPSG13_1P_256x16_c2_bm_bist",
}
LANES = {"lane_cluster_0": ["taps_m0_even", "taps_m1_even", "taps_m0_odd", "taps_m1_odd"],
         "lane_cluster_1": ["taps_m2_even", "taps_m3_even", "taps_m2_odd", "taps_m3_odd"]}


def snap(value, step, up=False, down=False):
    count = value / step
    if up:
        count = math.ceil(count - 1e-9)
    elif down:
        count = math.floor(count + 1e-9)
    else:
        count = round(count)
    return round(count * step, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_netlist(path, sizes):
    cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    counts = {}
    for line in Path(path).read_text().splitlines():
        found = cell.match(line)
        if found:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    logic_area = 0.0
    flops = 0
    cells = 0
    for master, count in counts.items():
        if master.startswith(("sg13g2_IOPad", "RM_IHPSG13")):
            continue
        width, height = sizes[master]
        logic_area += count * width * height
        cells += count
        if re.match(r"sg13g2_dfrbp", master):
            flops += count
    return cells, flops, logic_area


def macro_key_size(key, sizes):
    return sizes[MACRO_MASTERS[key.split("_")[0]]]


def lay_row(row, sizes, core_width, x0):
    fixed = sum(macro_key_size(key, sizes)[0] for key in row if key)
    spacings = sum(MACRO_SPACING for left, right in zip(row, row[1:]) if left and right)
    gaps = row.count(None)
    gap = (core_width - fixed - spacings) / gaps
    places = {}
    x = x0
    previous = None
    for key in row:
        if key is None:
            x += gap
        else:
            if previous:
                x += MACRO_SPACING
            places[key] = snap(x, GRID, down=True)
            x += macro_key_size(key, sizes)[0]
        previous = key
    return places, gap


def pad_positions(names, die_width, pitch):
    # Pads on a fixed pitch, centred on the edge. place_pad takes the pad's west edge along the row.
    span = (len(names) - 1) * pitch + PAD_WIDTH
    first = die_width / 2 - span / 2
    return [snap(first + i * pitch, 1.0) for i in range(len(names))]


def pad_entries(names, edge):
    entries = []
    seen = {}
    for name in names:
        if name in SUPPLY_MASTERS:
            index = seen.get(name, 0)
            seen[name] = index + 1
            entries.append(("supply", SUPPLY_MASTERS[name], f"_{name.lower()}_{edge}{index}"))
        else:
            entries.append(("port", name, ""))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sizes = read_lef_sizes(args.lef)
    cells, flops, synth_area = read_netlist(args.netlist, sizes)

    # CORE SIZE
    scan_area = flops * (sizes["sg13g2_sdfrbpq_1"][0] - sizes["sg13g2_dfrbpq_1"][0]) * ROW_HEIGHT
    logic_area = (synth_area + scan_area) * (1 + TREE_AND_REPAIR)
    macro_keys = [key for key in NORTH_ROW + SOUTH_ROW if key]
    macro_area = sum(w * h for w, h in (macro_key_size(key, sizes) for key in macro_keys))
    core_area = (macro_area + logic_area) / UTILIZATION
    core_width = math.sqrt(core_area * ASPECT)
    core_height = math.sqrt(core_area / ASPECT)
    tall = max(macro_key_size(key, sizes)[1] for key in NORTH_ROW if key) + \
        max(macro_key_size(key, sizes)[1] for key in SOUTH_ROW if key)
    widest = max(sum(macro_key_size(key, sizes)[0] + MACRO_SPACING for key in row if key) + 2 * MIN_GAP
                 for row in (NORTH_ROW, SOUTH_ROW))
    limited_by = "utilization"
    if core_height < tall + MIN_CHANNEL:
        core_height = tall + MIN_CHANNEL
        core_width = core_area / core_height
        limited_by = "channel"
    if core_width < widest:
        core_width = widest
        limited_by = "macro rows"
    core_width = snap(core_width, SITE_WIDTH, up=True)
    core_height = snap(core_height, 2 * ROW_HEIGHT, up=True)
    estimate = (core_width, core_height, limited_by)
    core_width, core_height = FROZEN_CORE
    limited_by = "frozen outline"
    planned_utilization = (macro_area + logic_area) / (core_width * core_height)
    # The placer packs to PLACE_DENSITY (0.60), so a netlist that needs more no longer fits.
    if planned_utilization > 0.6:
        raise SystemExit(f"floorplan: the netlist needs {planned_utilization:.1%} of the frozen core")
    margin = BONDPAD_AND_SEAL + PAD_DEPTH + RING_CLEARANCE
    core_x = snap(margin, SITE_WIDTH, up=True)
    core_y = snap(margin, ROW_HEIGHT, up=True)
    die_width = snap(core_x + core_width + margin, 1.0, up=True)
    die_height = snap(core_y + core_height + margin, 1.0, up=True)
    core_top = core_y + core_height

    # MACROS
    north, north_gap = lay_row(NORTH_ROW, sizes, core_width, core_x)
    south, south_gap = lay_row(SOUTH_ROW, sizes, core_width, core_x)
    macros = {}
    for key, x in north.items():
        width, height = macro_key_size(key, sizes)
        macros[key] = {"x": x, "y": snap(core_top - height, GRID), "w": width, "h": height,
                       "orient": "R0", "pin_edge": "south", "row": "north"}
    for key, x in south.items():
        width, height = macro_key_size(key, sizes)
        macros[key] = {"x": x, "y": core_y, "w": width, "h": height,
                       "orient": "MX", "pin_edge": "north", "row": "south"}
    channel_low = max(m["y"] + m["h"] for m in macros.values() if m["row"] == "south")
    channel_high = min(m["y"] for m in macros.values() if m["row"] == "north")

    # KEEP-OUTS
    # Around each macro, and over the spacing between neighbours of one row.
    keepouts = []
    for key, m in macros.items():
        left = m["x"] - SIDE_KEEPOUT
        right = m["x"] + m["w"] + SIDE_KEEPOUT
        if m["row"] == "north":
            keepouts.append([left, m["y"] - PIN_KEEPOUT, right, m["y"] + m["h"]])
        else:
            keepouts.append([left, m["y"], right, m["y"] + m["h"] + PIN_KEEPOUT])
    keepouts = [[max(core_x, a), max(core_y, b), min(core_x + core_width, c), min(core_top, d)]
                for a, b, c, d in keepouts]

    # STATION TARGETS
    lane_x = {lane: sum(macros[k]["x"] + macros[k]["w"] / 2 for k in keys) / len(keys)
              for lane, keys in LANES.items()}
    history_x = macros["history"]["x"] + macros["history"]["w"] / 2

    # PADS
    # One pitch on both edges, chosen so that the I2S pads of the north edge stand over the gap west of the
    # history macro. The SPI pads then stand over the east gap and clk near the centre.
    west_gap_centre = (macros["taps_m1_even"]["x"] + macros["taps_m1_even"]["w"] + macros["history"]["x"]) / 2
    ref_index = (NORTH_PADS.index("ref_sdin") + NORTH_PADS.index("ref_bclk")) / 2
    centre_index = (len(NORTH_PADS) - 1) / 2
    pitch = snap((die_width / 2 - west_gap_centre) / (centre_index - ref_index), 1.0)
    pitch = max(pitch, PAD_WIDTH + 20.0)
    pads = {"north": list(zip(pad_entries(NORTH_PADS, "n"), pad_positions(NORTH_PADS, die_width, pitch))),
            "south": list(zip(pad_entries(SOUTH_PADS, "s"), pad_positions(SOUTH_PADS, die_width, pitch)))}

    plan = {
        "cells": cells, "flops": flops, "synth_logic_area_um2": round(synth_area, 1),
        "scan_area_um2": round(scan_area, 1), "logic_area_um2": round(logic_area, 1),
        "macro_area_um2": round(macro_area, 1), "core_area_target_um2": round(core_area, 1),
        "limited_by": limited_by, "utilization": UTILIZATION,
        "planned_utilization": round(planned_utilization, 4),
        "estimate_core": [round(estimate[0], 3), round(estimate[1], 3), estimate[2]],
        "die": [0, 0, die_width, die_height],
        "core": [core_x, core_y, round(core_x + core_width, 3), round(core_top, 3)],
        "core_width": core_width, "core_height": core_height,
        "channel": [channel_low, channel_high], "north_gap": round(north_gap, 1), "south_gap": round(south_gap, 1),
        "macros": macros, "keepouts": keepouts, "lane_x": lane_x, "history_x": history_x,
        "pad_pitch": pitch, "pads": {edge: [[e[0], e[1], e[2], x] for e, x in entries] for edge, entries in pads.items()},
        "pin_keepout": PIN_KEEPOUT, "side_keepout": SIDE_KEEPOUT,
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core_x} {core_y} {plan['core'][2]} {plan['core'][3]}\n")
    (out / "pads.tcl").write_text(pads_tcl(pads))
    (out / "macros.tcl").write_text(macros_tcl(plan))
    print(f"floorplan: {cells} cells, {flops} flops, logic {logic_area / 1e6:.3f} mm2 with scan and repair, "
          f"core {core_width:.1f} x {core_height:.1f} um ({limited_by}, {planned_utilization:.1%} planned), "
          f"die {die_width} x {die_height} um, "
          f"pad pitch {pitch} um")


def pads_tcl(pads):
    lines = [
        "# SUPPLY NETS OF THE PAD RING",
        "add_global_connection -net VDD -pin_pattern {^vdd$} -power",
        "add_global_connection -net VSS -pin_pattern {^vss$} -ground",
        "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
        "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground",
        "",
        "# IO ROWS",
        f"make_fake_io_site -name IOLibSite -width 1 -height {PAD_DEPTH:g}",
        f"make_fake_io_site -name IOLibCSite -width {PAD_DEPTH:g} -height {PAD_DEPTH:g}",
        "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
        f"-offset {BONDPAD_AND_SEAL:g}",
        "",
        "# PAD LOOKUP",
        "# A signal pad is the pad instance on the port's net, a supply pad the instance of its master",
        "# with the edge and index at the end of its name.",
        "set block [ord::get_db_block]",
        "proc port_pad {block port} {",
        "  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {",
        "    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {",
        "      return [[$iterm getInst] getName]",
        "    }",
        "  }",
        "  error \"no pad on port $port\"",
        "}",
        "proc supply_pad {block master suffix} {",
        "  foreach inst [$block getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master && [string match *$suffix [$inst getName]]} {",
        "      return [$inst getName]",
        "    }",
        "  }",
        "  error \"no $master pad ending in $suffix\"",
        "}",
        "",
    ]
    for edge in ("north", "south"):
        lines.append(f"# {edge.upper()} PADS, WEST TO EAST")
        row = "IO_NORTH" if edge == "north" else "IO_SOUTH"
        lines.append(f"foreach {{kind name suffix x}} {{")
        for (kind, name, suffix), x in pads[edge]:
            lines.append(f"  {kind} {{{name}}} {{{suffix}}} {x:g}")
        lines.append("} {")
        lines.append("  if {$kind eq \"port\"} {")
        lines.append("    set pad [port_pad $block $name]")
        lines.append("  } else {")
        lines.append("    set pad [supply_pad $block $name $suffix]")
        lines.append("  }")
        lines.append(f"  place_pad -row {row} -location $x $pad")
        lines.append("}")
        lines.append("")
    lines += [
        "# CORNERS AND FILLERS",
        "# Every gap between pads gets fillers, so no two supply pads abut.",
        "place_corners sg13g2_Corner",
        "set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 "
        "sg13g2_Filler400 sg13g2_Filler200}",
        "foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {",
        "  place_io_fill -row $row {*}$io_fillers",
        "}",
        "connect_by_abutment",
        "place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}",
        "remove_io_rows",
        "",
    ]
    return "\n".join(lines)


def macros_tcl(plan):
    um = lambda v: f"{v:.3f}".rstrip("0").rstrip(".")
    lines = [
        "set block [ord::get_db_block]",
        "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "",
        "# MACROS",
        "# Found by the name of their wrapper; north row upright, south row mirrored, pins facing the channel.",
        "set sites {",
    ]
    for key, m in plan["macros"].items():
        lines.append(f"  {key} {{{um(m['x'])} {um(m['y'])} {m['orient']}}}")
    lines += [
        "}",
        "set placed 0",
        "foreach inst [$block getInsts] {",
        "  if {![[$inst getMaster] isBlock]} continue",
        "  if {![regexp {u_([a-z0-9_]+)[./]u_macro$} [$inst getName] -> key] || ![dict exists $sites $key]} {",
        "    error \"macro [$inst getName] has no site\"",
        "  }",
        "  lassign [dict get $sites $key] x y orient",
        "  $inst setOrient $orient",
        "  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
        "  $inst setPlacementStatus FIRM",
        "  incr placed",
        "}",
        "if {$placed != [dict size $sites]} {",
        "  error \"placed $placed macros of [dict size $sites]\"",
        "}",
        "",
        "# KEEP-OUTS",
        "foreach box {",
    ]
    for box in plan["keepouts"]:
        lines.append("  {" + " ".join(um(v) for v in box) + "}")
    lines += [
        "} {",
        "  lassign $box x1 y1 x2 y2",
        "  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \\",
        "    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]",
        "}",
        "",
        "# STATIONS",
        f"set channel {{{um(plan['channel'][0])} {um(plan['channel'][1])}}}",
        f"set history_x {um(plan['history_x'])}",
        "set lane_x {" + " ".join(f"{k} {um(v)}" for k, v in plan["lane_x"].items()) + "}",
        f"set pin_keepout {um(plan['pin_keepout'])}",
        "source $::env(BALLARAT_FLOW_DIR)/stations.tcl",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    main()
