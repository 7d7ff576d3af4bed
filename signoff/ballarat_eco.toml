include = "signoff/ballarat.limits.toml"
# Release 1.2: the drift tracker's gate as a functional ECO on release 1.1's routed layout. The patched RTL,
# bench and cases are build/eco/src (make eco-source); the layout is the ECO stage's (make eco-gds).
name = "ballarat-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Release 1.1's final layout, rebuilt by make from the frozen files, is the start.
[frozen]
start = "build/ballarat/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The except list is the output of make eco-frozen-table.
except = [
  "u_core.u_drift_tracker.rejected*", "u_core.u_drift_tracker.seeded*",
  "u_core.u_register_file.gate*", "u_core.u_register_file.reacquire*", "eco_tree_buffer_*",
  "_068150_", "_068155_", "_068156_", "_068157_", "_068158_", "_068163_", "_068168_", "_068169_",
  "_068170_", "_068174_", "_068178_", "_068180_", "_068184_", "_068185_", "_068186_", "_068187_",
  "_068189_", "_068194_", "_068195_", "_068197_", "_068201_", "_068202_", "_068203_", "_068207_",
  "_068210_", "_068211_", "_068213_", "_068215_", "_068216_", "_068217_", "_074701_", "_077395_",
  "_077396_", "_080313_", "_080314_", "_081318_", "_081319_", "_081320_", "_081322_", "_081323_",
  "_081324_", "_081328_", "_081566_", "_081567_", "_081568_", "_081569_", "_081570_", "_081571_",
  "_081572_", "_081573_", "_081574_", "_081575_", "_081576_", "_081577_", "_081578_", "_081631_",
  "_083181_", "_083183_", "_083184_", "_083185_", "fanout7951"
]
reason = "the 26 registers of the change are new clock sinks on the tracker's and register file's clock leaves, and the two leaves of the tracker that were full take a copy of their leaf inverter (eco_tree_buffer_*); the removed cells are the old fan-in of the changed registers, which nothing else read"

# The ECO's own targets against release 1.1 (run 026): no start cell moved, a few hundred cells added, setup
# and hold with their margins, power within 1% of 24.615 mW, and the hop at most one cycle longer.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "setup_slack_ns"
min = 0.8

[[goal]]
figure = "hold_slack_ns"
min = 0.1

[[goal]]
figure = "power_mw"
min = 24.369
max = 24.861

[[goal]]
figure = "bench_hop_cycles"
max = 48952

[[goal]]
figure = "bench_max_hop_cycles"
max = 48957

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

[decks]
# Over 10,000 cells the extra rules take over an hour on this die; a release leaves them out too.
extra_rules = false

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/ballarat_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ballarat_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lib = "flow/views/bondpad_70x70.lib"
model = ["flow/views/bondpad_70x70.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the two chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of the scan chains, open low, reset tied inactive; they pass data in shift mode only"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_port.u_chip_select_sync.first_stage"]
reason = "chip select is asynchronous to clk and arms the SPI port through sync_2ff"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "the frame reset of the spi_sclk logic: it is asserted while spi_sclk is idle low and released at least 32 ns before the first rising edge (mode 0); the SDC times it against spi_sclk with the host budget of spi_cs_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_i2s_port.acknowledge", "u_core.u_i2s_port.request", "u_core.u_i2s_port.clk_release", "u_core.u_spi_port.request_toggle", "u_core.u_spi_port.response_toggle", "u_core.u_tdm_port.rx_acknowledge", "u_core.u_tdm_port.rx_request", "u_core.u_tdm_port.tx_acknowledge", "u_core.u_tdm_port.tx_request", "u_core.u_tdm_port.underrun_toggle"]
reason = "toggle handshakes and ready flags, each through sync_2ff"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_i2s_reset_sync.second_stage", "u_core.u_tdm_reset_sync.second_stage", "u_core.u_tdm_port.bit_release", "u_core.u_tdm_port.clk_release"]
reason = "rst_n asserts asynchronously and is released through reset_sync in clk and again in each bit clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm_port.tx_hold", "u_core.u_tdm_port.rx_hold", "u_core.u_i2s_port.hold", "u_core.u_spi_port.response_data", "u_core.u_spi_port.request_data", "u_core.u_spi_port.request_address", "u_core.u_spi_port.request_write"]
reason = "words held still while the toggle handshake that announces them passes sync_2ff"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_reset_sync.second_stage", "u_core.u_spi_port.armed"]
reason = "the chip reset and armed reach the spi_sclk logic as its asynchronous frame reset; armed changes only while spi_cs_n is high, which holds the frame reset, and spi_sclk is then idle"

[[timing.macro_pin]]
name = ["u_pad_gpio_irq/pad", "u_pad_gpio_status_0/pad", "u_pad_gpio_status_1/pad", "u_pad_gpio_status_2/pad", "u_pad_gpio_status_3/pad", "u_pad_mic_sdout/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_spi_miso/pad"]
reason = "the output pads' Liberty limits (0.7 to 9.7 pF) lie below the board's 10 pF, which their delay tables reach"

[power]
# The core supply pads, on their straps to the core ring.
sources.VDD = [["TopMetal2", 2146.0, 2265.0], ["TopMetal2", 4246.0, 2265.0], ["TopMetal2", 4946.0, 2265.0], ["TopMetal2", 2286.0, 290.0], ["TopMetal2", 3546.0, 290.0], ["TopMetal2", 4806.0, 290.0]]
sources.VSS = [["TopMetal1", 2287.08, 2245.0], ["TopMetal1", 3967.08, 2245.0], ["TopMetal1", 4117.08, 2245.0], ["TopMetal1", 2437.08, 310.0], ["TopMetal1", 3666.0, 310.0], ["TopMetal1", 4677.08, 310.0]]

# The bench again, with the rules of the SRAM ports, the tap memories' zero sweep and the clock gates
# checked at the kit cells, which keep their names in the flattened design of the mutants check.
[[extra_bench]]
top = "ballarat_probe_tb"
files = ["build/eco/src/tb/spi_host.sv", "build/eco/src/tb/tdm_bus.sv", "build/eco/src/tb/i2s_bus.sv", "build/eco/src/tb/ballarat_tb.sv", "build/eco/src/tb/ballarat_probe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spi +cases=build/eco/src/tests/cases"]
