include = "signoff/ballarat.limits.toml"
# Release 1.4: the metal-only functional ECO on release 1.3's routed layout. The patched RTL, bench and cases
# are build/eco/src (make eco-source); the layout is the ECO stage's.
name = "ballarat-eco"
design = "eco/design.json"
# The die is large: every tool of the sign-off gets four times its usual time.
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The pad cells and fillers are the kit's own cells, beside the standard cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

[decks]
# Over 10,000 cells the extra rules take hours on this die, as in a release run. They run beside this
# configuration through signoff/ballarat_extra.toml.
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
# The core supply pads, on their straps to the core ring, one point on each finger of a strap.
sources.VDD = [["TopMetal2", 2126.5, 2265.0], ["TopMetal2", 2163.5, 2265.0], ["TopMetal2", 4226.5, 2265.0], ["TopMetal2", 4263.5, 2265.0], ["TopMetal2", 4926.5, 2265.0], ["TopMetal2", 4963.5, 2265.0], ["TopMetal2", 2266.5, 290.0], ["TopMetal2", 2303.5, 290.0], ["TopMetal2", 3526.5, 290.0], ["TopMetal2", 3563.5, 290.0], ["TopMetal2", 4786.5, 290.0], ["TopMetal2", 4823.5, 290.0]]
sources.VSS = [["TopMetal1", 2262.08, 2245.0], ["TopMetal1", 2287.08, 2245.0], ["TopMetal1", 2312.08, 2245.0], ["TopMetal1", 3942.08, 2245.0], ["TopMetal1", 3967.08, 2245.0], ["TopMetal1", 3992.08, 2245.0], ["TopMetal1", 4107.08, 2245.0], ["TopMetal1", 4132.08, 2245.0], ["TopMetal1", 2427.08, 310.0], ["TopMetal1", 2452.08, 310.0], ["TopMetal1", 3670.0, 310.0], ["TopMetal1", 4667.08, 310.0], ["TopMetal1", 4692.08, 310.0]]

# The bench again, with the rules of the SRAM ports, the tap memories' zero sweep and the clock gates
# checked at the kit cells, which keep their names in the flattened design of the mutants check.
[[extra_bench]]
top = "ballarat_probe_tb"
files = ["build/eco/src/tb/spi_host.sv", "build/eco/src/tb/tdm_bus.sv", "build/eco/src/tb/i2s_bus.sv", "build/eco/src/tb/ballarat_tb.sv", "build/eco/src/tb/ballarat_probe_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=spi +cases=build/eco/src/tests/cases"]
