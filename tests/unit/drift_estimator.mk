UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-drift_estimator
UNIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-drift_estimator
unit-drift_estimator:
	rm -rf $(UNIT_BUILD)/drift_estimator
	mkdir -p $(UNIT_BUILD)/drift_estimator
	$(UNIT_VERILATOR) --top-module drift_estimator_tb --Mdir $(UNIT_BUILD)/drift_estimator -o sim \
	  $(UNIT_CELLS) rtl/clock_gate.sv rtl/drift_estimator.sv tests/unit/drift_estimator_tb.sv
	$(UNIT_BUILD)/drift_estimator/sim +cases=tests/cases/drift_estimator
