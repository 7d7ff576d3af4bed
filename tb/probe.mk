PROBE_BUILD ?= build/probe
PROBE_FILES := $(TB_FILES) tb/ballarat_probe_tb.sv

# one entry a run, plusargs separated by commas
PROBE_RUNS ?= test=spi

.PHONY: probe probe-build
probe-build: $(PROBE_BUILD)/obj/sim

$(PROBE_BUILD)/obj/sim: $(TB_RTL) $(PROBE_FILES)
	mkdir -p $(PROBE_BUILD)
	$(TB_VERILATOR) --timescale 1ns/1ps -DFUNCTIONAL --top-module ballarat_probe_tb --Mdir $(PROBE_BUILD)/obj -o sim \
	  $(TB_RTL) $(TB_KIT_MODELS) $(PROBE_FILES) > $(PROBE_BUILD)/build.log 2>&1 || (tail -30 $(PROBE_BUILD)/build.log; exit 1)

# Same verdict as the bench target: BENCH PASS last, and no failure or assertion before it.
probe: $(PROBE_BUILD)/obj/sim
	@failed=0; \
	for run in $(PROBE_RUNS); do \
	  name=$$(echo $$run | tr ',=' '_-'); \
	  args=$$(echo +$$run | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(PROBE_BUILD)/obj/sim $$args +period_ns=$(TB_PERIOD_NS) > $(PROBE_BUILD)/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- \|^FIGURE ' $(PROBE_BUILD)/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(PROBE_BUILD)/$$name.log; then \
	    printf "%-24s PASS %6.1f s\n" $$run $$seconds; \
	  else \
	    printf "%-24s FAIL %6.1f s  %s\n" $$run $$seconds "$$(grep -m 1 'ERROR\|%Error\|BENCH FAIL' $(PROBE_BUILD)/$$name.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
