UNIT_BUILD ?= build/unit
UNIT_VERILATOR_PORTS ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
UNIT_TARGETS += unit-spi_register

.PHONY: unit-spi_register
unit-spi_register:
	rm -rf $(UNIT_BUILD)/spi_register
	mkdir -p $(UNIT_BUILD)/spi_register
	$(UNIT_VERILATOR_PORTS) --top-module spi_register_tb --Mdir $(UNIT_BUILD)/spi_register -o sim \
	  -DFUNCTIONAL rtl/sync_2ff.sv rtl/reset_sync.sv rtl/spi_port.sv rtl/register_file.sv rtl/revision_cells.sv \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v tests/unit/spi_register_tb.sv
	$(UNIT_BUILD)/spi_register/sim +seed=1
