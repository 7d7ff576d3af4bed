Run 011: the project's sign-off scripts on the final layout
===========================================================

``make signoff-scripts`` ran on run 010's final DEF (build/ballarat/final.def), its netlist and an
extraction of its parasitics with the flow's nominal rules. Every script passed:

.. code-block:: text

   scan_flush: PASS both chains shift (4723 and 4722 cycles), scan_out low with test_mode low
   reset_four_state: PASS no control output unknown in 7348 samples after a 1 us reset
   error_loop: PASS largest error loop 9 cycles over the eight tap macros, limit 9
   utilization: PASS 51.74% (cells and macros over the core), target 52% +- 2.0
   topmetal2_spacing: PASS (lines wider than 5.0 um, parallel over 50.0 um, at least 5.0 um apart)
   miso_enable_time: PASS 7.067 ns from the fall of spi_cs_n to the enable of spi_miso into 10.0 pF, limit 12.0 ns
   bus_plan: PASS 22 buses, every stage slack non-negative

The bus plan table, as the script printed it (slack is the worst routed stage of each bus at the slow
corner; repeaters are the buffers that repair inserted on the bus's nets):

.. code-block:: text

   bus_plan: build/ballarat/final.def, routed lengths, parasitics SPEF /work/main/build/scripts/final/extracted.spef
   bus                     bits stations repeaters    wire_um  longest_um layers                slack_ns  worst stage end
   tap_read_m0_even          64        1         1      16747         529 M1,M2,M3,M4              1.219  u_core.u_lane_cluster_0.g_lane_0.u_read_station_m0_even.data_out[61]$_DFF_PP0_/D
   tap_read_m0_odd           64        1         0      23548         635 M1,M2,M3,M4,M5           1.167  u_core.u_lane_cluster_0.g_lane_0.u_read_station_m0_odd.data_out[4]$_DFF_PP0_/D
   tap_read_m1_even          64        1         0      18202         567 M1,M2,M3,M4,M5           1.069  u_core.u_lane_cluster_0.g_lane_0.u_read_station_m1_even.data_out[24]$_DFF_PP0_/D
   tap_read_m1_odd           64        1         0      24422         649 M1,M2,M3,M4,M5           1.227  u_core.u_lane_cluster_0.g_lane_0.u_read_station_m1_odd.data_out[42]$_DFF_PP0_/D
   tap_read_m2_even          64        1         0      17716         521 M1,M2,M3,M4,M5           1.167  u_core.u_lane_cluster_1.g_lane_1.u_read_station_m2_even.data_out[13]$_DFF_PP0_/D
   tap_read_m2_odd           64        1         0      23481         584 M1,M2,M3,M4,M5            1.11  u_core.u_lane_cluster_1.g_lane_1.u_read_station_m2_odd.data_out[49]$_DFF_PP0_/D
   tap_read_m3_even          64        1         0      17711         531 M1,M2,M3,M4,M5           1.205  u_core.u_lane_cluster_1.g_lane_1.u_read_station_m3_even.data_out[51]$_DFF_PP0_/D
   tap_read_m3_odd           64        1         0      23244         507 M1,M2,M3,M4,M5           1.162  u_core.u_lane_cluster_1.g_lane_1.u_read_station_m3_odd.data_out[1]$_DFF_PP0_/D
   tap_write_m0_even         77        1        79     142348        1923 M1,M2,M3,M4,M5           3.716  u_core.u_lane_cluster_0.loop_seen[0]$_DFF_PP0_/D
   tap_write_m0_odd          77        1        80     139556        1923 M1,M2,M3,M4,M5           4.101  u_core.u_lane_cluster_0.loop_seen[0]$_DFF_PP0_/D
   tap_write_m1_even         77        1        30      96035        1923 M1,M2,M3,M4,M5           4.883  u_core.u_lane_cluster_0.loop_seen[0]$_DFF_PP0_/D
   tap_write_m1_odd          77        1        15      72996        1923 M1,M2,M3,M4,M5           7.676  u_core.u_lane_cluster_0.g_lane_0.u_write_station_m1_odd.data_out[67]$_DFF_PP0_/D
   tap_write_m2_even         77        1        13      98763        2064 M1,M2,M3,M4,M5           3.295  u_core.u_lane_cluster_1.loop_seen[2]$_DFF_PP0_/D
   tap_write_m2_odd          77        1        19     102381        2064 M1,M2,M3,M4,M5           4.288  u_core.u_lane_cluster_1.loop_seen[2]$_DFF_PP0_/D
   tap_write_m3_even         77        1        65     141394        2064 M1,M2,M3,M4,M5           5.533  u_core.u_lane_cluster_1.loop_seen[2]$_DFF_PP0_/D
   tap_write_m3_odd          77        1        65     138145        2064 M1,M2,M3,M4,M5           6.643  u_core.u_lane_cluster_1.g_lane_1.u_write_station_m3_odd.data_out[70]$_DFF_PP0_/D
   history_west              71        3       107     201779        2053 M1,M2,M3,M4,M5           1.203  u_core.u_hop_sequencer.u_history_read_station.data_out[5]$_DFF_PP0_/D
   history_east              71        3       104     197178        2053 M1,M2,M3,M4,M5           1.203  u_core.u_hop_sequencer.u_history_read_station.data_out[5]$_DFF_PP0_/D
   band_parameters_west      52        2         4      68258         837 M1,M2,M3,M4,M5           6.909  u_core.u_lane_cluster_0.band_mu[57]$_DFFE_PP0P_/D
   band_parameters_east      52        2         2      83247         934 M1,M2,M3,M4,M5           7.162  u_core.u_lane_cluster_1.band_d[4]$_DFFE_PP0P_/D
   error_return_west         40        2         8      70832         887 M1,M2,M3,M4,M5            6.75  u_core.u_hop_sequencer.lane0_queue[2][20]$_DFFE_PP0P_/D
   error_return_east         40        2        36      83389         944 M1,M2,M3,M4,M5           6.871  u_core.u_hop_sequencer.lane1_queue[1][12]$_DFFE_PP0P_/D

The tap write buses' worst stages end at the error-loop measurement registers (``loop_seen``), which
read the write stations' address and enable and sit with the lane, up to 2 mm from the macros; they keep
3.3 ns or more of slack. The bus plan's extraction uses nominal rules, so its slacks are estimates beside
the sign-off's slack check, which passed at +1.036 ns over all paths.
