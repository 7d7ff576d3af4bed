UNIT_BUILD ?= build/unit
UNIT_VERILATOR_PORTS ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
UNIT_TARGETS += unit-i2s_port

.PHONY: unit-i2s_port
unit-i2s_port:
	rm -rf $(UNIT_BUILD)/i2s_port
	mkdir -p $(UNIT_BUILD)/i2s_port
	$(UNIT_VERILATOR_PORTS) --top-module i2s_port_tb --Mdir $(UNIT_BUILD)/i2s_port -o sim \
	  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/i2s_port.sv tests/unit/i2s_port_tb.sv
	$(UNIT_BUILD)/i2s_port/sim +seed=1
