UNIT_TARGETS += unit-ballarat_core
UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

CORE_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORE_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CORE_KIT_MODELS := \
  $(CORE_SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(CORE_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(CORE_SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(CORE_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(CORE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CORE_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CORE_CELL_MODELS)/sg13g2_udp.v \
  $(CORE_CELL_MODELS)/sg13g2_stdcell.v
CORE_RTL := $(filter-out rtl/ballarat.sv,$(wildcard rtl/*.sv))

# Assertions are compiled in, so the error loop check in lane_cluster stops the run when it fails. The
# simulator applies an asynchronous reset only on an edge, and rst_n is low from time zero, so the
# initial values must give that edge.
.PHONY: unit-ballarat_core
unit-ballarat_core:
	rm -rf $(UNIT_BUILD)/ballarat_core
	mkdir -p $(UNIT_BUILD)/ballarat_core
	$(UNIT_VERILATOR) --assert --x-initial-edge --timescale 1ns/1ps -DFUNCTIONAL --top-module ballarat_core_smoke_tb \
	  --Mdir $(UNIT_BUILD)/ballarat_core -o sim $(CORE_RTL) $(CORE_KIT_MODELS) tests/unit/ballarat_core_smoke_tb.sv
	$(UNIT_BUILD)/ballarat_core/sim $(CORE_SMOKE_ARGS)
