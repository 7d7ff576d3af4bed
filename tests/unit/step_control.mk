UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-step_control

.PHONY: unit-step_control
unit-step_control:
	rm -rf $(UNIT_BUILD)/step_control
	mkdir -p $(UNIT_BUILD)/step_control
	$(UNIT_VERILATOR) --top-module step_control_tb --Mdir $(UNIT_BUILD)/step_control -o sim \
	  rtl/step_control.sv tests/unit/step_control_tb.sv
	$(UNIT_BUILD)/step_control/sim +cases=tests/cases/step_control +seed=3
