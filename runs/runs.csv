run,date,commit,stage,setup_wns_clk_ns,setup_wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells_synth,cells_placed,utilization_pct,record
001,2026-12-25,e6eb174,placed,-0.975,-22.276,-256.092,-0.683,,,1045174,50635,59188,51.2,001_first_full_placement.rst
002,2026-12-25,e6eb174 + repair after resize,placed,0.44,-22.011,-115.063,-0.683,,,1049832,50635,59027,51.3,002_reset_tree_and_repair.rst
003,2026-12-25,981aea1,placed,1.29,-23.733,-23.733,-0.683,62 (estimate),,1048074,50635,59518,51.3,002_reset_tree_and_repair.rst
004,2026-12-25,17cc957,placed,1.29,-23.733,-23.733,-0.683,65 (estimate),,1048074,50635,59518,51.3,002_reset_tree_and_repair.rst
