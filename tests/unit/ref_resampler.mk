UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-ref_resampler
UNIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_SRAM_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: unit-ref_resampler
unit-ref_resampler:
	rm -rf $(UNIT_BUILD)/ref_resampler
	mkdir -p $(UNIT_BUILD)/ref_resampler
	$(UNIT_VERILATOR) -DFUNCTIONAL --top-module ref_resampler_tb --Mdir $(UNIT_BUILD)/ref_resampler -o sim \
	  $(UNIT_CELLS) $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(UNIT_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	  rtl/clock_gate.sv rtl/sram_sp_1024x32.sv rtl/ref_resampler.sv tests/unit/ref_resampler_tb.sv
	$(UNIT_BUILD)/ref_resampler/sim +cases=tests/cases/ref_resampler/standard
	$(UNIT_BUILD)/ref_resampler/sim +cases=tests/cases/ref_resampler/fullscale +seed=2
