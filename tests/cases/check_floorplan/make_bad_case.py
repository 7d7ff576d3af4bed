#!/usr/bin/env python3
# Writes a small placed design that breaks each floorplan and scan rule once:
#   signal layers up to TopMetal1, the south macro not mirrored (pins away from the channel), a cell in a
#   keep-out, a core far below its utilization, two north pads swapped, chains of 3 and 1 flops, chain 1 ending
#   on a synchronizer's first stage, one scan flop in no chain, and two TopMetal2 lines 10 um wide and 3 um
#   apart over 100 um.
import json
from pathlib import Path

HERE = Path(__file__).parent
UNITS = 1000

components = [
    ("u_core.u_hop_sequencer.u_history.u_macro", "RM_IHPSG13_1P_256x16_c2_bm_bist", "FIXED", 400, 781.22, "N"),
    ("u_core.u_filterbank.u_window.u_macro", "RM_IHPSG13_1P_256x16_c2_bm_bist", "FIXED", 400, 200, "N"),
    ("u_pad_a", "sg13g2_IOPadIn", "FIXED", 1200, 1820, "S"),
    ("u_pad_b", "sg13g2_IOPadIn", "FIXED", 700, 1820, "S"),
    ("u_pad_scan_in_0", "sg13g2_IOPadIn", "FIXED", 600, 0, "N"),
    ("u_pad_scan_out_0", "sg13g2_IOPadOut16mA", "FIXED", 700, 0, "N"),
    ("u_pad_scan_in_1", "sg13g2_IOPadIn", "FIXED", 800, 0, "N"),
    ("u_pad_scan_out_1", "sg13g2_IOPadOut16mA", "FIXED", 900, 0, "N"),
    ("u_core.flop_0", "sg13g2_sdfrbpq_1", "PLACED", 300.0, 600.0, "N"),
    ("u_core.flop_1", "sg13g2_sdfrbpq_1", "PLACED", 340.0, 600.0, "N"),
    ("u_core.flop_2", "sg13g2_sdfrbpq_1", "PLACED", 380.0, 600.0, "N"),
    ("u_core.u_sync.first_stage", "sg13g2_sdfrbpq_1", "PLACED", 900.0, 600.0, "N"),
    ("u_core.stray", "sg13g2_sdfrbpq_1", "PLACED", 1000.0, 600.0, "N"),
    ("u_core.in_keepout", "sg13g2_buf_1", "PLACED", 450.0, 775.0, "N"),
    ("scan_out_gate_0", "sg13g2_and2_1", "PLACED", 700.0, 400.0, "N"),
    ("scan_out_gate_1", "sg13g2_and2_1", "PLACED", 900.0, 400.0, "N"),
]
nets = {
    "a": [("PIN", "a"), ("u_pad_a", "pad")],
    "b": [("PIN", "b"), ("u_pad_b", "pad")],
    "scan_in[0]": [("PIN", "scan_in[0]"), ("u_pad_scan_in_0", "pad")],
    "scan_in[1]": [("PIN", "scan_in[1]"), ("u_pad_scan_in_1", "pad")],
    "scan_out[0]": [("PIN", "scan_out[0]"), ("u_pad_scan_out_0", "pad")],
    "scan_out[1]": [("PIN", "scan_out[1]"), ("u_pad_scan_out_1", "pad")],
    "scan_in_0_core": [("u_pad_scan_in_0", "p2c"), ("u_core.flop_0", "SCD")],
    "q0": [("u_core.flop_0", "Q"), ("u_core.flop_1", "SCD")],
    "q1": [("u_core.flop_1", "Q"), ("u_core.flop_2", "SCD")],
    "q2": [("u_core.flop_2", "Q"), ("scan_out_gate_0", "A")],
    "scan_out_0_core": [("scan_out_gate_0", "X"), ("u_pad_scan_out_0", "c2p")],
    "scan_in_1_core": [("u_pad_scan_in_1", "p2c"), ("u_core.u_sync.first_stage", "SCD")],
    "q3": [("u_core.u_sync.first_stage", "Q"), ("scan_out_gate_1", "A")],
    "scan_out_1_core": [("scan_out_gate_1", "X"), ("u_pad_scan_out_1", "c2p")],
}

lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ballarat ;",
         f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {2000 * UNITS} {2000 * UNITS} ) ;",
         f"COMPONENTS {len(components)} ;"]
for name, master, status, x, y, orient in components:
    lines.append(f"    - {name} {master} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;")
lines += ["END COMPONENTS", "SPECIALNETS 2 ;",
          f"    - VDD ( * VDD ) + USE POWER + ROUTED TopMetal2 {10 * UNITS} + SHAPE RING ( {250 * UNITS} {1900 * UNITS} )"
          f" ( {350 * UNITS} {1900 * UNITS} ) ;",
          f"    - VSS ( * VSS ) + USE GROUND + ROUTED TopMetal2 {10 * UNITS} + SHAPE RING ( {250 * UNITS} {1913 * UNITS} )"
          f" ( {350 * UNITS} {1913 * UNITS} ) ;",
          "END SPECIALNETS", f"NETS {len(nets)} ;"]
for name, connections in nets.items():
    lines.append(f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in connections) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN", ""]
(HERE / "bad_placed.def").write_text("\n".join(lines))

plan = {
    "core": [200, 200, 1800, 1800], "utilization": 0.52, "channel": [318.78, 781.22],
    "macros": {
        "history": {"x": 400, "y": 781.22, "w": 236.8, "h": 118.78, "orient": "R0"},
        "window": {"x": 400, "y": 200, "w": 236.8, "h": 118.78, "orient": "MX"},
    },
    "keepouts": [[380, 773.66, 656.8, 900], [380, 200, 656.8, 326.34]],
    "pads": {
        "north": [["port", "a", "", 700], ["port", "b", "", 1200]],
        "south": [["port", "scan_in[0]", "", 600], ["port", "scan_out[0]", "", 700],
                  ["port", "scan_in[1]", "", 800], ["port", "scan_out[1]", "", 900]],
    },
}
(HERE / "bad_floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
(HERE / "bad_config.mk").write_text("export MIN_ROUTING_LAYER = Metal1\nexport MAX_ROUTING_LAYER = TopMetal1\n")
