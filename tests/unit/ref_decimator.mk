UNIT_BUILD ?= build/unit
UNIT_VERILATOR ?= verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_TARGETS += unit-ref_decimator

.PHONY: unit-ref_decimator
unit-ref_decimator:
	rm -rf $(UNIT_BUILD)/ref_decimator
	mkdir -p $(UNIT_BUILD)/ref_decimator
	$(UNIT_VERILATOR) --top-module ref_decimator_tb --Mdir $(UNIT_BUILD)/ref_decimator -o sim \
	  rtl/ref_decimator.sv tests/unit/ref_decimator_tb.sv
	$(UNIT_BUILD)/ref_decimator/sim +cases=tests/cases/ref_decimator
