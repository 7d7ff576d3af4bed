UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-hop_sequencer

SEQUENCER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEQUENCER_SOURCES := rtl/hop_sequencer.sv rtl/bus_station.sv rtl/sram_dp_1024x32.sv rtl/sram_sp_2048x64.sv \
  $(SEQUENCER_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(SEQUENCER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SEQUENCER_SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(SEQUENCER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The reset is low from time zero, so the initial values must give its edge.
.PHONY: unit-hop_sequencer
unit-hop_sequencer:
	rm -rf $(UNIT_BUILD)/hop_sequencer
	mkdir -p $(UNIT_BUILD)/hop_sequencer
	$(UNIT_VERILATOR) --assert --x-initial-edge --timescale 1ns/1ps -DFUNCTIONAL --top-module hop_sequencer_tb \
	  --Mdir $(UNIT_BUILD)/hop_sequencer -o sim $(SEQUENCER_SOURCES) tests/unit/hop_sequencer_tb.sv
	$(UNIT_BUILD)/hop_sequencer/sim
