run,date,commit,stage,setup_wns_clk_ns,setup_wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells_synth,cells_placed,utilization_pct,record
001,2026-12-25,e6eb174,placed,-0.975,-22.276,-256.092,-0.683,,,1045174,50635,59188,51.2,001_first_full_placement.rst
002,2026-12-25,e6eb174 + repair after resize,placed,0.44,-22.011,-115.063,-0.683,,,1049832,50635,59027,51.3,002_reset_tree_and_repair.rst
003,2026-12-25,981aea1,placed,1.29,-23.733,-23.733,-0.683,62 (estimate),,1048074,50635,59518,51.3,002_reset_tree_and_repair.rst
004,2026-12-25,17cc957,placed,1.29,-23.733,-23.733,-0.683,65 (estimate),,1048074,50635,59518,51.3,002_reset_tree_and_repair.rst
005,2026-12-25,2ca7cd0,placed,1.29,1.291,0.000,-0.683,50 (estimate),,1046980,50800,59411,51.2,003_chip_select_constraint.rst
006,2026-12-25,2ca7cd0 + tracks and layer adjustments,global route,1.101,1.101,0.000,0.100,5,0 (route),1108780,50800,59411,51.8,004_clock_tree_and_routing.rst
007,2026-12-25,2d6acbe,global route,1.179,1.179,0.000,0.100,5,0 (route),1108357,50800,59411,51.8,004_clock_tree_and_routing.rst
008,2026-12-25,2d6acbe + pad straps,routed,1.120,-0.745,-31.173,0.059,5,60,1108363,50800,59411,51.8,004_clock_tree_and_routing.rst
009,2026-12-25,7c94c11,routed,1.050,0.134,0.000,0.044,5,0,1109928,50800,59422,51.8,004_clock_tree_and_routing.rst
010,2026-12-25,746a9cd,routed (sign-off timing),1.036,1.036,0.000,0.028,3,0,1104736,50800,59422,51.7,005_signoff.rst
011,2026-12-25,746a9cd,project scripts on the routed layout,1.036,1.036,0.000,0.028,,,1104736,50800,63510,51.7,006_project_scripts.rst
012,2026-12-25,fa443af,GDS with Activ and metal fill (whole sign-off),1.036,1.036,0.000,0.028,,256215 (fill width),1104736,50764,63510,51.7,007_fill_and_record.rst
013,2026-12-25,ae3198b,GDS with Activ and metal fill (whole sign-off),1.036,1.036,0.000,0.028,,0,1104736,50764,63510,51.7,007_fill_and_record.rst
014,2026-12-25,ae3198b,MISO pad survey,,,,,,,,,,,014_miso_pads.rst
015,2026-12-25,7128469 + synchronizer at its pad,routed (sign-off timing),,0.912,0.000,-0.791,,,1159476,50822,69712,52.2,015_chip_select_and_hold.rst
016,2026-12-25,7128469 + delay cells behind the chip select pad,routed (sign-off timing),,0.617,0.000,0.088,,,,50822,,,015_chip_select_and_hold.rst
017,2026-12-25,51ccdfe,routed after the hold ECO (sign-off timing),,0.617,0.000,0.097,,0 (sign-off routing),1156618,50822,69248,52.0,015_chip_select_and_hold.rst
018,2026-12-25,c61d1ae,release 1.0: make signoff from a clean checkout (whole sign-off and project scripts),0.438,0.438,0.000,0.109,,0,1152986,50727,69400,52.2,018_release.rst
019,2026-12-25,c61d1ae,release 1.0 layout analysed (hold budget),,,,,,,,,69400,,019_hold_budget.rst
020,2026-12-25,c30c464 + macro clock branches below the gates and hold margin 0.1 ns,routed (sign-off timing),0.060,0.060,0.000,0.097,6,0 (route),1091997,50727,63281,51.6,020_early_macro_clocks.rst
021,2026-12-25,c30c464 + setup in the timing ECO and the kit's extraction with cut resistances,routed (sign-off timing),,0.631,0.000,0.114,6,0 (route),1091888,50727,63256,51.6,020_early_macro_clocks.rst
022,2026-12-25,c30c464 + tap and coefficient branches above their gates,routed (sign-off timing),,0.465,0.000,0.117,4,0 (route),1080352,50727,62246,51.5,020_early_macro_clocks.rst
023,2026-12-25,c30c464 + port-to-pad nets out of the flow's SPEF,routed (sign-off timing and power),0.939,0.939,0.000,0.117,4,0 (route),1080281,50727,62245,51.5,020_early_macro_clocks.rst
024,2026-12-25,c30c464 + gate copies on the branches above a gate,routed (sign-off timing and power),0.996,0.996,0.000,0.114,6,0 (route),1082877,50727,62185,51.6,020_early_macro_clocks.rst
025,2026-12-25,c30c464 + small branch cells first and a shared frames branch,routed (sign-off timing and power),1.025,1.025,0.000,0.113,7,0 (route),1080942,50727,62213,51.5,020_early_macro_clocks.rst
026,2026-12-25,5366f86,release 1.1: make signoff from a clean checkout (whole sign-off and project scripts),1.025,1.025,0.000,0.113,7,0,1080942,50727,62213,51.5,026_release.rst
027,2026-12-26,7ed20f3 + the first RTL patch (seed condition on the delay register),ECO routed (flow timing),-0.138,-0.138,,0.106,,0 (route),,,,,027_functional_eco.rst
028,2026-12-26,cb079cd + the ECO stage before the driver copy,ECO routed (sign-off subsets),1.025,1.025,0.000,0.113,,0 (route),1084452,50921,62451,51.6,027_functional_eco.rst
029,2026-12-26,7924b1d (working tree),ECO routed (sign-off subsets with DRC and LVS; flow timing),0.859,0.859,,0.119,,0,,50921,,,027_functional_eco.rst
030,2026-12-26,7924b1d,release 1.2: make signoff from a clean checkout (the ECO's whole sign-off and project scripts),1.025,1.025,0.000,0.113,,0,1084449,50921,62451,51.6,030_release.rst
031,2026-12-26,0d60eae (working tree),routed: release 1.3's first layout (sign-off subsets),,0.488,0.000,0.115,0,,1084008,50829,62172,51.6,031_new_base.rst
032,2026-12-26,7924b1d (run 030's clean clone),release 1.2's GDS: the extra DRC rules (four of six parts),,,,,,11 (Slt.c),,,,,031_new_base.rst
033,2026-12-26,546883e and 1a977c3 (working trees),routed with spares (flow timing; sign-off subsets on the first),1.073,1.073,,0.120,0,0 (route),1111193,50829,64428,51.8,031_new_base.rst
034,2026-12-26,05172e3 (flow and configurations as 5200d34),release 1.3: make signoff from a clean checkout (whole sign-off run again by hand after two out-of-memory stops; extra rules' front-end part unfinished),1.100,1.100,0.000,0.114,0,0,1111193,50793,64428,51.8,034_release.rst
035,2026-12-26,02e9f41 (run 034's build) and 868170e (working tree),the extra DRC rules on release 1.3's GDS (every part clean but the front-end part; it never ended) and on the change's (the latch-up part extra4 also stopped),,,,,,0 (711 Pad.fR noted),,,,,035_extra_rules.rst
036,2026-12-26,868170e to c12b65a (working tree),release 1.4's metal-only change (sign-off subsets and the project's scripts),1.100,1.100,,0.114,,0 (route),1111193,50983,64428,51.8,036_metal_eco.rst
037,2026-12-26,3d6689b,release 1.4: make signoff from a clean checkout (release 1.3 rebuilt from RTL; the metal-only change; whole sign-off; the project's scripts; then make signoff-extra),1.100,1.100,0.000,0.114,0,0,1111193,50983,64428,51.8,037_release.rst
038,2026-12-26,e6df024,"release 1.4's GDS: make signoff-extra from a clean checkout started first in a session (patience 1.45; every part ended clean, the front-end part after 218 min) and diagnosis runs of its rule Act.c on clips and copies of the die",,,,,,0 (711 Pad.fR noted),,,,,038_extra_rules.rst
039,2026-12-26,45b03ad (run 031's layout) and e6df024 (release 1.3's); trials on e6df024's sources (working tree),the clock trees of run 031's layout and release 1.3's compared; trial 2 (spare groups after the tree) at global route,1.025,1.025,,0.100,2,,,,,,039_clock_tree.rst
040,2026-12-27,dc88770 f25e2ab 36aaebe d7c2811 (trials at THREADS=8),row cuts and spare groups after the tree: three trials to GDS; trial 3 at d7c2811 with 469 cut pieces clear at the fill stage,1.026,1.026,0.000,0.120,3,0 (route),1109805,50973,64068,51.8,040_row_cuts.rst
041,2026-12-27,3bb8e31,release 1.5's first try: make signoff from a clean checkout (row cuts of two sites; SIGNOFF FAIL on drc with 16969 NW.b markers and on the MISO load's five unlisted capacitance items),1.029,1.029,0.000,0.112,,16969 (NW.b),1109805,50937,64068,51.8,041_nwell_space.rst
042,2026-12-27,3455ca7,release 1.5's second try: make signoff from a clean checkout (row cuts of five sites with moved pieces; 8 NW.b markers in the wells deck; stopped in the density deck) and the extra rules on its GDS (stopped before a deck ended),,,,,,8 (NW.b),,,,,042_row_cut_offsets.rst
043,2026-12-27,d7ef83b,release 1.5 layout: make signoff from a clean checkout (row cuts of five sites with held rows uncut; whole sign-off stopped by the kernel at 1129 s; project scripts but current_density passed) and signoff --only drc (front-end and wells decks without marker; density unfinished at landing),1.018 (flow),,,0.121 (flow),3,0 in front and wells,,,63873,51.8,043_release_layout.rst
044,2026-12-27,6b039da,release 1.5: make signoff from a clean checkout (SIGNOFF FAIL on electrical alone: the MISO load's five unlisted capacitance items; 27 checks passed; project scripts passed) and make signoff-extra (every part clean in 45.5 min; front-end part 24.7 min),1.021,1.021,0.000,0.115,3,0,1108662,50937,63873,51.8,044_release.rst
045,2026-12-27,12781ff,release 1.5 judged again: make signoff from a clean checkout with one pending row for each MISO capacitance item (SIGNOFF OPEN; electrical open on the six rows alone; 27 checks passed; project scripts passed; final DEF as run 044),1.021,1.021,0.000,0.115,3,0,1108662,50937,63873,51.8,045_release_pending_rows.rst
