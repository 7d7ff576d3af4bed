UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-filterbank

FILTERBANK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FILTERBANK_SOURCES := rtl/filterbank.sv rtl/twiddle_table.sv rtl/clock_gate.sv rtl/sram_sp_256x16.sv \
  $(FILTERBANK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(FILTERBANK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FILTERBANK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(FILTERBANK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-filterbank
unit-filterbank:
	rm -rf $(UNIT_BUILD)/filterbank
	mkdir -p $(UNIT_BUILD)/filterbank
	$(UNIT_VERILATOR) -DFUNCTIONAL -Wno-MULTIDRIVEN -Wno-SPECIFYIGN --top-module filterbank_tb \
	  --Mdir $(UNIT_BUILD)/filterbank -o sim $(FILTERBANK_SOURCES) tests/unit/filterbank_tb.sv
	$(UNIT_BUILD)/filterbank/sim +cases=tests/cases/filterbank/standard +seed=1
	$(UNIT_BUILD)/filterbank/sim +cases=tests/cases/filterbank/extreme +seed=2
