# CLOCKS
create_clock -name clk -period 11.428 [get_ports clk]
create_clock -name mic_bclk -period 244.14 [get_ports mic_bclk]
create_clock -name ref_bclk -period 325.52 [get_ports ref_bclk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.34 [get_clocks {clk mic_bclk ref_bclk spi_sclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk mic_bclk ref_bclk spi_sclk}]

# The tree exists once this file is read again after clock tree synthesis, and at sign-off.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Clock muxes pass the functional clocks, scan muxes take D
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: GPIO
# The host samples the GPIO outputs asynchronously, so their budget counts from the mean clock arrival.
set clk_outside [at_mean_arrival clk]
set_output_delay {*}$clk_outside -max 1.0 [get_ports {gpio_irq gpio_status[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {gpio_irq gpio_status[*]}]

# SCAN PORTS
# The tester holds the scan inputs low outside test mode, where they reach only deselected scan data pins.
set_case_analysis 0 [get_ports {scan_in[*]}]

# MIC_BCLK: TDM
# The serial ports sit on pads, so their budgets count from the clock pin's edge and name the clock alone.
# Data is sampled on the rising edge, and mic_sdout leaves on the falling edge, so its budget is T/2 - 12 ns.
set mic_outside [list -clock mic_bclk]
set_input_delay {*}$mic_outside -max 134.07 [get_ports {mic_sdin mic_fsync}]
set_input_delay {*}$mic_outside -min 2.0 [get_ports {mic_sdin mic_fsync}]
set_output_delay {*}$mic_outside -max 110.07 [get_ports mic_sdout]
set_output_delay {*}$mic_outside -min 0.0 [get_ports mic_sdout]

# REF_BCLK: I2S
set ref_outside [list -clock ref_bclk]
set_input_delay {*}$ref_outside -max 174.76 [get_ports {ref_sdin ref_lrclk}]
set_input_delay {*}$ref_outside -min 2.0 [get_ports {ref_sdin ref_lrclk}]

# SPI_SCLK: SPI
set spi_outside [list -clock spi_sclk]
set_input_delay {*}$spi_outside -max 32.0 [get_ports spi_mosi]
set_input_delay {*}$spi_outside -min 2.0 [get_ports spi_mosi]
# Chip select is stable within 8 ns of an sclk edge, so it leads the first rising edge by 32 ns. Its path
# into the clk synchronizer that arms the port is bounded with the other crossings into clk below.
set_input_delay {*}$spi_outside -max 8.0 [get_ports spi_cs_n]
set_input_delay {*}$spi_outside -min 2.0 [get_ports spi_cs_n]
# MISO is launched on the falling edge of spi_sclk, so its budget is T/2 - 12 ns.
set_output_delay {*}$spi_outside -max 8.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# Chip select leads the first rising edge of spi_sclk by at least 32 ns, so the pad's output enable is no
# sclk path. Its enable time (at most 12 ns into 10 pF) is held by a project timing script and a bench assertion.
set_false_path -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# RESET
# rst_n asserts asynchronously and is released through a reset synchronizer in each domain.
set_max_delay 11.428 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset input, so it has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The four clocks are asynchronous. Every crossing passes a two-flop synchronizer or a toggle handshake,
# and its wire delay is bounded by one clk period.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks {mic_bclk ref_bclk spi_sclk}] -to [get_clocks clk]
# Asynchronous crossing, bounded above.
set_false_path -hold -from [get_clocks {mic_bclk ref_bclk spi_sclk}] -to [get_clocks clk]
# Asynchronous crossing into the TDM domain, bounded by one clk period.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks {clk ref_bclk spi_sclk}] -to [get_clocks mic_bclk]
# Asynchronous crossing, bounded above.
set_false_path -hold -from [get_clocks {clk ref_bclk spi_sclk}] -to [get_clocks mic_bclk]
# Asynchronous crossing into the I2S domain, bounded by one clk period.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks {clk mic_bclk spi_sclk}] -to [get_clocks ref_bclk]
# Asynchronous crossing, bounded above.
set_false_path -hold -from [get_clocks {clk mic_bclk spi_sclk}] -to [get_clocks ref_bclk]
# Asynchronous crossing into the SPI domain, bounded by one clk period.
set_max_delay 11.428 -ignore_clock_latency -from [get_clocks {clk mic_bclk ref_bclk}] -to [get_clocks spi_sclk]
# Asynchronous crossing, bounded above.
set_false_path -hold -from [get_clocks {clk mic_bclk ref_bclk}] -to [get_clocks spi_sclk]
