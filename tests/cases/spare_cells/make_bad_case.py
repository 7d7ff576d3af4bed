#!/usr/bin/env python3
# Writes a small placed design with five spare groups, one sound (spare_0_0) and faults in the others:
#   spare_0_1 has no XOR, the select of spare_0_2's mux hangs on a design net, one of its inverters drives a
#   design cell and its reset driver's input hangs on the reset, spare_1_0 stands over 300 um from every
#   clock leaf and reset net with room for one more load (its own leaf and reset net drive eight) and holds
#   a driver for the rising edge only, and spare_1_1's falling-edge driver is over 1000 um from every net that
#   could feed it and from every other group that could repeat the feed. spare_1_2 is sound: its clock drivers
#   stand just over 1000 um from the nearest feeding net but 950 um from spare_1_0, whose buffer repeats the
#   feed. One design cell (u_far) stands over 300 um from every complete group.
from pathlib import Path

HERE = Path(__file__).parent
UNITS = 1000

ROLES = [
    ("flop_0", "sg13g2_sdfrbpq_1"), ("buffer", "sg13g2_buf_8"), ("delay", "sg13g2_dlygate4sd3_1"),
    ("flop_1", "sg13g2_sdfrbpq_1"), ("mux", "sg13g2_mux2_1"), ("xor", "sg13g2_xor2_1"), ("nand_0", "sg13g2_nand2_1"),
    ("nand_1", "sg13g2_nand2_1"), ("nor_0", "sg13g2_nor2_1"), ("nor_1", "sg13g2_nor2_1"), ("aoi", "sg13g2_a21oi_1"),
    ("inverter_0", "sg13g2_inv_1"), ("inverter_1", "sg13g2_inv_1"), ("tie_low", "sg13g2_tielo"),
    ("tie_high", "sg13g2_tiehi"),
]
INPUTS = {
    "sg13g2_sdfrbpq_1": ["CLK", "D", "SCD", "SCE", "RESET_B"], "sg13g2_buf_8": ["A"], "sg13g2_dlygate4sd3_1": ["A"],
    "sg13g2_mux2_1": ["A0", "A1", "S"], "sg13g2_xor2_1": ["A", "B"], "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"], "sg13g2_a21oi_1": ["A1", "A2", "B1"], "sg13g2_inv_1": ["A"],
    "sg13g2_buf_2": ["A"], "sg13g2_inv_2": ["A"],
}
HIGH = {("flop_0", "RESET_B"), ("flop_1", "RESET_B"), ("nand_0", "A"), ("nand_0", "B"), ("nand_1", "A"),
        ("nand_1", "B"), ("aoi", "A1"), ("aoi", "A2")}

components = [("u_pad_clk", "sg13g2_IOPadIn", "FIXED", 200, 0, "N"),
              ("u_pad_rst_n", "sg13g2_IOPadIn", "FIXED", 400, 0, "N")]
nets = {
    "clk": [("PIN", "clk"), ("u_pad_clk", "pad")],
    "clk_core": [("u_pad_clk", "p2c"), ("clk_root", "A")],
    "clk_root_net": [("clk_root", "X"), ("leaf_near", "A"), ("leaf_fall", "A"), ("leaf_full", "A")],
    "rst_n": [("PIN", "rst_n"), ("u_pad_rst_n", "pad")],
    "rst_core": [("u_pad_rst_n", "p2c"), ("reset_near", "A"), ("reset_full", "A"), ("reset_middle", "A")],
}
components += [("clk_root", "sg13g2_buf_8", "PLACED", 400, 300, "N"),
               ("leaf_near", "sg13g2_buf_4", "PLACED", 260, 240, "N"),
               ("leaf_fall", "sg13g2_inv_4", "PLACED", 270, 250, "N"),
               ("leaf_full", "sg13g2_buf_4", "PLACED", 2050, 540, "N"),
               ("reset_near", "sg13g2_buf_4", "PLACED", 280, 240, "N"),
               ("reset_full", "sg13g2_buf_4", "PLACED", 2060, 540, "N"),
               ("reset_middle", "sg13g2_buf_4", "PLACED", 1450, 300, "N")]


def flop(name, x, y, leaf, reset):
    components.append((name, "sg13g2_sdfrbpq_1", "PLACED", x, y, "N"))
    nets.setdefault(leaf, []).append((name, "CLK"))
    nets.setdefault(reset, []).append((name, "RESET_B"))


nets["leaf_near_net"] = [("leaf_near", "X")]
nets["leaf_fall_net"] = [("leaf_fall", "Y")]
nets["leaf_full_net"] = [("leaf_full", "X")]
nets["reset_near_net"] = [("reset_near", "X")]
nets["reset_full_net"] = [("reset_full", "X")]
nets["reset_middle_net"] = [("reset_middle", "X")]
for index in range(3):
    flop(f"u_core.near_{index}", 240 + 20 * index, 260, "leaf_near_net", "reset_near_net")
flop("u_core.fall_0", 300, 260, "leaf_fall_net", "reset_near_net")
for index in range(8):
    flop(f"u_core.full_{index}", 2000 + 20 * index, 560, "leaf_full_net", "reset_full_net")
flop("u_core.middle_0", 1460, 320, "leaf_full_net", "reset_middle_net")


def group(name, x, y, leave_out=None, loose=None, drivers=(), loose_driver=None):
    """A group at (x, y) with its input ties and the spare drivers given, less the role leave_out, with the
    pin loose on the clock and the driver loose_driver's input on the reset."""
    roles = [(role, master) for role, master in ROLES if role != leave_out] + list(drivers)
    low, high = [], []
    for role, master in roles:
        for pin in INPUTS.get(master, []):
            if (role, pin) == loose:
                nets["clk_root_net"].append((f"{name}_{role}", pin))
            elif role == loose_driver:
                nets["rst_core"].append((f"{name}_{role}", pin))
            elif (role, pin) in HIGH:
                high.append((f"{name}_{role}", pin))
            else:
                low.append((f"{name}_{role}", pin))
    for kind, pins, master, output in (("low", low, "sg13g2_tielo", "L_LO"), ("high", high, "sg13g2_tiehi", "L_HI")):
        for index in range((len(pins) + 7) // 8):
            tie = f"{name}_input_{kind}_{index}"
            roles.append((f"input_{kind}_{index}", master))
            nets[f"{tie}_net"] = [(tie, output)] + pins[8 * index:8 * index + 8]
    for position, (role, master) in enumerate(roles):
        components.append((f"{name}_{role}", master, "PLACED", x + 6 * (position % 5), y + 3.78 * (position // 5), "N"))


group("spare_0_0", 200, 200)
group("spare_0_1", 450, 200, leave_out="xor")
group("spare_0_2", 230, 420, loose=("mux", "S"), drivers=[("reset", "sg13g2_buf_2")], loose_driver="reset")
group("spare_1_0", 2000, 500, drivers=[("clock_rise", "sg13g2_buf_2")])
group("spare_1_1", 2950, 150, drivers=[("clock_fall", "sg13g2_inv_2")])
group("spare_1_2", 1400, 150, drivers=[("clock_rise", "sg13g2_buf_2"), ("clock_fall", "sg13g2_inv_2")])

# DESIGN CELLS
# Enough to bring the spares to 2.6% of the placed cells, all within 300 um of spare_0_0, and one far away
for index in range(4400):
    components.append((f"u_core.cell_{index}", "sg13g2_inv_1", "PLACED", 100 + 1.44 * (index % 170),
                       100 + 3.78 * (index // 170), "N"))
components.append(("u_far", "sg13g2_inv_1", "PLACED", 2900, 900, "N"))
nets["spare_0_2_output"] = [("spare_0_2_inverter_0", "Y"), ("u_core.cell_0", "A")]

lines = ["# Generated by tests/cases/spare_cells/make_bad_case.py", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ballarat ;",
         f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {3000 * UNITS} {1000 * UNITS} ) ;",
         f"ROW ROW_0 CoreSite 0 {100 * UNITS} N DO 6250 BY 1 STEP 480 0 ;",
         f"COMPONENTS {len(components)} ;"]
for name, master, status, x, y, orient in components:
    lines.append(f"    - {name} {master} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) {orient} ;")
lines += ["END COMPONENTS", "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;",
          "END SPECIALNETS", f"NETS {len(nets)} ;"]
for name, connections in nets.items():
    lines.append(f"    - {name} " + " ".join(f"( {i} {p} )" for i, p in connections) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN", ""]
(HERE / "bad.def").write_text("\n".join(lines))
