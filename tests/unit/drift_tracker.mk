UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-drift_tracker
UNIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-drift_tracker
unit-drift_tracker:
	rm -rf $(UNIT_BUILD)/drift_tracker
	mkdir -p $(UNIT_BUILD)/drift_tracker
	$(UNIT_VERILATOR) --top-module drift_tracker_tb --Mdir $(UNIT_BUILD)/drift_tracker -o sim \
	  $(UNIT_CELLS) rtl/clock_gate.sv rtl/drift_tracker.sv tests/unit/drift_tracker_tb.sv
	$(UNIT_BUILD)/drift_tracker/sim +cases=tests/cases/drift_tracker
