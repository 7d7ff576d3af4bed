TB_BUILD ?= build/tb
TB_VERILATOR ?= verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN
TB_PERIOD_NS ?= 11.428

TB_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TB_KIT_MODELS := \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TB_CELL_MODELS)/sg13g2_udp.v \
  $(TB_CELL_MODELS)/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
TB_RTL := $(wildcard rtl/*.sv)
TB_FILES := tb/spi_host.sv tb/tdm_bus.sv tb/i2s_bus.sv tb/ballarat_tb.sv

# one entry a run, plusargs separated by commas
TB_RUNS ?= test=workload test=convergence test=drift_fast test=drift_slow test=fullscale test=spi \
  test=resets,seed=1 test=resets,seed=2 test=control test=testmode

.PHONY: bench bench-build
bench-build: $(TB_BUILD)/obj/sim

$(TB_BUILD)/obj/sim: $(TB_RTL) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --timescale 1ns/1ps -DFUNCTIONAL --top-module ballarat_tb --Mdir $(TB_BUILD)/obj -o sim \
	  $(TB_RTL) $(TB_KIT_MODELS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || (tail -30 $(TB_BUILD)/build.log; exit 1)

# A run passes when its last line before the simulator's report is BENCH PASS and nothing failed before it.
bench: $(TB_BUILD)/obj/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	  name=$$(echo $$run | tr ',=' '_-'); \
	  args=$$(echo +$$run | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/sim $$args +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- \|^FIGURE ' $(TB_BUILD)/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(TB_BUILD)/$$name.log; then \
	    printf "%-24s PASS %6.1f s\n" $$run $$seconds; \
	  else \
	    printf "%-24s FAIL %6.1f s  %s\n" $$run $$seconds "$$(grep -m 1 'ERROR\|%Error\|BENCH FAIL' $(TB_BUILD)/$$name.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

-include tb/probe.mk
