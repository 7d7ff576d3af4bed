UNIT_BUILD ?= build/unit
UNIT_VERILATOR_PORTS ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
UNIT_TARGETS += unit-tdm_port

.PHONY: unit-tdm_port
unit-tdm_port:
	rm -rf $(UNIT_BUILD)/tdm_port
	mkdir -p $(UNIT_BUILD)/tdm_port
	$(UNIT_VERILATOR_PORTS) --top-module tdm_port_tb --Mdir $(UNIT_BUILD)/tdm_port -o sim \
	  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/tdm_port.sv tests/unit/tdm_port_tb.sv
	$(UNIT_BUILD)/tdm_port/sim +seed=1
