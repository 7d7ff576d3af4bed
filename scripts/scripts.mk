# PROJECT SIGN-OFF SCRIPTS
SCRIPTS_BUILD := $(CURDIR)/build/scripts
SCRIPTS_LAYOUT := build/ballarat
SCRIPTS_DEF ?= $(if $(wildcard $(SCRIPTS_LAYOUT)/final.def),$(SCRIPTS_LAYOUT)/final.def,$(SCRIPTS_LAYOUT)/placed.def)
SCRIPTS_GDS ?= $(wildcard $(SCRIPTS_LAYOUT)/final.gds)
SCRIPTS_CHAINS ?= $(SCRIPTS_LAYOUT)/orfs/reports/ihp-sg13g2/ballarat/base/scan_chains.txt
SCRIPTS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCRIPTS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SCRIPTS_TECH_LEF := $(SCRIPTS_PLATFORM)/lef/sg13g2_tech.lef
SCRIPTS_MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist
SCRIPTS_LEFS := $(SCRIPTS_TECH_LEF) $(SCRIPTS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(SCRIPTS_KIT)/sg13g2_io/lef/sg13g2_io.lef $(SCRIPTS_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach macro,$(SCRIPTS_MACROS),$(SCRIPTS_KIT)/sg13g2_sram/lef/$(macro).lef)
SCRIPTS_CASES := tests/cases
SCRIPTS_PYTHON := $(or $(PYTHON_EXE),python3)
-include tools/simulator.mk

# The routed layout's own SPEF where it exists, else one extracted here from the routed DEF.
SCRIPTS_SPEF ?= $(if $(filter %final.def,$(SCRIPTS_DEF)),$(or $(wildcard $(SCRIPTS_LAYOUT)/final.spef),$(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/extracted.spef))
SCRIPTS_SLOW_LIBERTY := $(SCRIPTS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SCRIPTS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(SCRIPTS_MACROS),$(SCRIPTS_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# Files derived from a DEF carry its name, so that a change of SCRIPTS_DEF never reuses another's.
SCRIPTS_TAG := $(notdir $(basename $(SCRIPTS_DEF)))
SCRIPTS_NETLIST := $(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/netlist.v
SCRIPTS_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

SIGNOFF_SCRIPTS := scan_flush reset_four_state error_loop utilization topmetal2_spacing miso_enable_time bus_plan
SIGNOFF_SCRIPT_TESTS := $(addprefix test-,$(SIGNOFF_SCRIPTS))

.PHONY: signoff-scripts test-signoff-scripts $(SIGNOFF_SCRIPTS) $(SIGNOFF_SCRIPT_TESTS)

# Every script runs, and the target fails after the last if any failed.
signoff-scripts:
	@mkdir -p $(SCRIPTS_BUILD)
	@failed=""; for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL$$failed"; exit 1; fi; \
	echo "signoff-scripts: PASS $(SIGNOFF_SCRIPTS)"

# Each bad case must be refused.
test-signoff-scripts:
	@failed=""; for test in $(SIGNOFF_SCRIPT_TESTS); do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; done; \
	if [ -n "$$failed" ]; then echo "test-signoff-scripts: FAIL$$failed"; exit 1; fi; \
	echo "test-signoff-scripts: PASS, every bad case refused"

# $(call require_pass,NAME,COMMAND): COMMAND must exit 0 and print NAME's PASS line.
require_pass = @mkdir -p $(SCRIPTS_BUILD); $(2) 2>&1 | tee $(SCRIPTS_BUILD)/$(1).log; status=$${PIPESTATUS[0]}; \
  if [ $$status -ne 0 ] || ! grep -q "^$(1): PASS" $(SCRIPTS_BUILD)/$(1).log; then \
    grep -q "^$(1): FAIL" $(SCRIPTS_BUILD)/$(1).log || echo "$(1): FAIL no verdict (exit $$status)"; exit 1; fi

# $(call expect_failure,NAME,COMMAND): COMMAND must exit non-zero and print NAME's FAIL line.
expect_failure = @mkdir -p $(SCRIPTS_BUILD); \
  if $(2) > $(SCRIPTS_BUILD)/test_$(1).log 2>&1; then \
    cat $(SCRIPTS_BUILD)/test_$(1).log; echo "test-$(1): FAIL, the bad case passed"; exit 1; fi; \
  grep -q "^$(1): FAIL" $(SCRIPTS_BUILD)/test_$(1).log \
    || { cat $(SCRIPTS_BUILD)/test_$(1).log; echo "test-$(1): FAIL, no FAIL line"; exit 1; }; \
  grep "^$(1): FAIL" $(SCRIPTS_BUILD)/test_$(1).log; echo "test-$(1): PASS, the bad case is refused"

# NETLIST
# Written from the DEF that the scripts read, without rebuilding the layout
$(SCRIPTS_NETLIST): THREADS = 3
$(SCRIPTS_NETLIST): $(SCRIPTS_DEF)
	@mkdir -p $(dir $@)
	PLACED_DEF=$(SCRIPTS_DEF) NETLIST=$@.tmp $(call layout_script,flow/write_netlist.tcl) > $(dir $@)/netlist.log 2>&1 \
	  || { tail -20 $(dir $@)/netlist.log; exit 1; }
	mv $@.tmp $@

$(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/extracted.spef: THREADS = 3
$(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/extracted.spef: $(SCRIPTS_DEF)
	@mkdir -p $(dir $@)
	SCRIPTS_DEF=$(SCRIPTS_DEF) SCRIPTS_SPEF_OUT=$@.tmp $(call layout_script,scripts/extract_spef.tcl) \
	  > $(dir $@)/extract_spef.log 2>&1 || { tail -20 $(dir $@)/extract_spef.log; exit 1; }
	mv $@.tmp $@

# UTILIZATION
utilization:
	$(call require_pass,utilization,python3 scripts/utilization.py --def $(SCRIPTS_DEF) \
	  $(foreach lef,$(SCRIPTS_LEFS),--lef $(lef)))

test-utilization:
	$(call expect_failure,utilization,python3 scripts/utilization.py --def $(SCRIPTS_CASES)/utilization/crowded.def \
	  $(foreach lef,$(SCRIPTS_LEFS),--lef $(lef)))

# TOPMETAL2 SPACING
# On the GDS once it exists (fill included), else on the DEF's supply and signal wires.
topmetal2_spacing:
	$(call require_pass,topmetal2_spacing,$(if $(SCRIPTS_GDS),\
	  $(SCRIPTS_PYTHON) scripts/topmetal2_spacing.py --gds $(SCRIPTS_GDS) --top ballarat,\
	  python3 scripts/topmetal2_spacing.py --def $(SCRIPTS_DEF) --tech-lef $(SCRIPTS_TECH_LEF)))

test-topmetal2_spacing:
	$(call expect_failure,topmetal2_spacing,python3 scripts/topmetal2_spacing.py \
	  --def $(SCRIPTS_CASES)/topmetal2_spacing/bad.def --tech-lef $(SCRIPTS_TECH_LEF))
	$(SCRIPTS_PYTHON) $(SCRIPTS_CASES)/topmetal2_spacing/make_bad_gds.py $(SCRIPTS_BUILD)/topmetal2_bad.gds
	$(call expect_failure,topmetal2_spacing,$(SCRIPTS_PYTHON) scripts/topmetal2_spacing.py \
	  --gds $(SCRIPTS_BUILD)/topmetal2_bad.gds)

# MISO ENABLE TIME
miso_enable_time: $(SCRIPTS_NETLIST) $(SCRIPTS_SPEF)
	$(call require_pass,miso_enable_time,SCRIPTS_NETLIST=$(SCRIPTS_NETLIST) SCRIPTS_LIBERTY="$(SCRIPTS_SLOW_LIBERTY)" \
	  SCRIPTS_SPEF=$(SCRIPTS_SPEF) sta -no_init -no_splash -exit scripts/miso_enable_time.tcl)

test-miso_enable_time:
	@mkdir -p $(SCRIPTS_BUILD)
	python3 $(SCRIPTS_CASES)/miso_enable_time/make_slow_netlist.py $(SCRIPTS_BUILD)/miso_slow.v
	$(call expect_failure,miso_enable_time,SCRIPTS_NETLIST=$(SCRIPTS_BUILD)/miso_slow.v \
	  SCRIPTS_LIBERTY="$(SCRIPTS_SLOW_LIBERTY)" sta -no_init -no_splash -exit scripts/miso_enable_time.tcl)

# MISO PAD SURVEY
# Each three-state pad of the kit in place of the MISO pad, at every corner. Layout and parasitics both come
# from one whole sign-off run, which keeps them matched after the layout is rebuilt.
# It is a survey, not a sign-off script, so it fails only when a figure cannot be read.
MISO_PADS_SIGNOFF ?= build/signoff/full3
MISO_PADS_SDC ?= constraints/ballarat_func.sdc
MISO_PADS_BUILD := $(SCRIPTS_BUILD)/miso_pads
MISO_PADS_COMMA := ,
MISO_PADS_GROUPS := sg13g2_IOPadTriOut4mA,sg13g2_IOPadTriOut16mA,sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA,sg13g2_IOPadInOut16mA,sg13g2_IOPadInOut30mA
MISO_PADS_PUSH_PULL := sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA
MISO_PADS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MISO_PADS_LIBERTY_slow_1p08V_125C := $(SCRIPTS_SLOW_LIBERTY)
MISO_PADS_LIBERTY_typ_1p20V_25C := $(SCRIPTS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SCRIPTS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(SCRIPTS_MACROS),$(SCRIPTS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MISO_PADS_LIBERTY_fast_1p32V_m40C := $(SCRIPTS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SCRIPTS_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(SCRIPTS_MACROS),$(SCRIPTS_KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

$(MISO_PADS_BUILD)/netlist.v: THREADS = 2
$(MISO_PADS_BUILD)/netlist.v: $(MISO_PADS_SIGNOFF)/layout/final.def
	@mkdir -p $(dir $@)
	PLACED_DEF=$< NETLIST=$@.tmp $(call layout_script,flow/write_netlist.tcl) > $(dir $@)/netlist.log 2>&1 \
	  || { tail -20 $(dir $@)/netlist.log; exit 1; }
	mv $@.tmp $@

.PHONY: miso-pads
miso-pads: $(MISO_PADS_BUILD)/netlist.v
	@set -o pipefail; { $(foreach corner,$(MISO_PADS_CORNERS),$(foreach group,$(MISO_PADS_GROUPS), \
	  MISO_PADS_CORNER=$(corner) MISO_PADS="$(subst $(MISO_PADS_COMMA), ,$(group))" MISO_PADS_PUSH_PULL="$(MISO_PADS_PUSH_PULL)" \
	  MISO_PADS_SCRATCH=$(MISO_PADS_BUILD) \
	  SCRIPTS_NETLIST=$< SCRIPTS_LIBERTY="$(MISO_PADS_LIBERTY_$(corner))" SCRIPTS_SDC=$(MISO_PADS_SDC) \
	  SCRIPTS_SPEF=$(MISO_PADS_SIGNOFF)/parasitics/$(corner).spef sta -no_init -no_splash -exit scripts/miso_pads.tcl &&)) \
	  true; } 2>&1 | tee $(MISO_PADS_BUILD)/miso_pads.log
	@{ grep '^table: ' $(MISO_PADS_BUILD)/miso_pads.log; grep '^liberty: ' $(MISO_PADS_BUILD)/miso_pads.log; } \
	  | sed 's/^[a-z]*: //' | awk '!seen[$$0]++' | tee $(MISO_PADS_BUILD)/miso_pads.txt

# CELL MODELS FOR NETLIST SIMULATION
# Standard cells and pads from their Liberty, macros as empty shells, and the cells that the Liberty
# leaves out (clock gates, pad ring corners and fillers) from scripts/models/.
SCRIPTS_MODELS := $(SCRIPTS_BUILD)/models/liberty_cells.v scripts/models/clock_gates.v scripts/models/pad_ring_cells.v

$(SCRIPTS_BUILD)/models/liberty_cells.v:
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)/yosys.log -p "read_liberty -ignore_miss_func -ignore_miss_data_latch \
	  $(SCRIPTS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(SCRIPTS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  $(foreach macro,$(SCRIPTS_MACROS),read_liberty -lib $(SCRIPTS_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib;) \
	  write_verilog -noattr $@; write_verilog -noattr -blackboxes $(dir $@)/macro_shells.v"
	cat $(dir $@)/macro_shells.v >> $@

# SCAN FLUSH
$(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/scan_flush/sim: $(SCRIPTS_NETLIST) $(SCRIPTS_MODELS) scripts/scan_flush_tb.sv
	@mkdir -p $(dir $@)
	$(SCRIPTS_VERILATOR) --top-module scan_flush_tb --Mdir $(dir $@) -o sim $(SCRIPTS_MODELS) $(SCRIPTS_NETLIST) \
	  scripts/scan_flush_tb.sv > $(dir $@)/build.log 2>&1 || { tail -20 $(dir $@)/build.log; exit 1; }

scan_flush: $(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/scan_flush/sim
	$(call require_pass,scan_flush,python3 scripts/scan_flush.py --chains $(SCRIPTS_CHAINS) --sim $< \
	  --netlist $(SCRIPTS_NETLIST))

SCAN_CASE_BUILD := $(SCRIPTS_BUILD)/scan_flush_case
test-scan_flush: $(SCRIPTS_MODELS)
	@mkdir -p $(SCAN_CASE_BUILD)
	python3 $(SCRIPTS_CASES)/scan_flush/make_bad_case.py $(SCAN_CASE_BUILD)
	$(SCRIPTS_VERILATOR) --top-module scan_flush_tb --Mdir $(SCAN_CASE_BUILD)/obj -o sim $(SCRIPTS_MODELS) \
	  $(SCAN_CASE_BUILD)/bad_netlist.v scripts/scan_flush_tb.sv > $(SCAN_CASE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SCAN_CASE_BUILD)/build.log; exit 1; }
	$(call expect_failure,scan_flush,python3 scripts/scan_flush.py --chains $(SCAN_CASE_BUILD)/bad_scan_chains.txt \
	  --sim $(SCAN_CASE_BUILD)/obj/sim --netlist $(SCAN_CASE_BUILD)/bad_netlist.v)
	$(call expect_failure,scan_flush,python3 scripts/scan_flush.py --chains $(SCAN_CASE_BUILD)/unmatched_scan_chains.txt \
	  --sim $(SCAN_CASE_BUILD)/obj/sim --netlist $(SCAN_CASE_BUILD)/bad_netlist.v)

# ERROR LOOP
# The RTL top with the kit's macro and cell models, as the testbench builds it, and the bench's bus drivers.
SCRIPTS_RTL := $(sort $(wildcard rtl/*.sv))
SCRIPTS_KIT_MODELS := $(foreach macro,$(SCRIPTS_MACROS),$(SCRIPTS_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCRIPTS_KIT)/sg13g2_io/verilog/sg13g2_io.v
SCRIPTS_DRIVERS := tb/spi_host.sv tb/tdm_bus.sv tb/i2s_bus.sv

SCRIPTS_RTL_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module error_loop_tb

$(SCRIPTS_BUILD)/error_loop/sim: $(SCRIPTS_RTL) $(SCRIPTS_DRIVERS) scripts/error_loop_tb.sv
	@mkdir -p $(dir $@)
	$(SCRIPTS_RTL_VERILATOR) --assert --Mdir $(dir $@) -o sim $(SCRIPTS_RTL) $(SCRIPTS_KIT_MODELS) \
	  $(SCRIPTS_DRIVERS) scripts/error_loop_tb.sv > $(dir $@)/build.log 2>&1 || { tail -20 $(dir $@)/build.log; exit 1; }

error_loop: $(SCRIPTS_BUILD)/error_loop/sim
	$(call require_pass,error_loop,python3 scripts/error_loop.py --sim $< --hops 4)

# The bad case writes every tap one cycle late. Its run goes on past the errors of the RTL's own
# loop assertion, so that the script measures the loop.
LOOP_CASE_BUILD := $(SCRIPTS_BUILD)/error_loop_case
test-error_loop:
	rm -rf $(LOOP_CASE_BUILD)
	mkdir -p $(LOOP_CASE_BUILD)
	cp -r rtl $(LOOP_CASE_BUILD)/rtl
	patch -s -d $(LOOP_CASE_BUILD) -p1 < $(SCRIPTS_CASES)/error_loop/late_write.patch
	$(SCRIPTS_RTL_VERILATOR) --Mdir $(LOOP_CASE_BUILD)/obj -o sim $(addprefix $(LOOP_CASE_BUILD)/,$(SCRIPTS_RTL)) \
	  $(SCRIPTS_KIT_MODELS) $(SCRIPTS_DRIVERS) scripts/error_loop_tb.sv > $(LOOP_CASE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(LOOP_CASE_BUILD)/build.log; exit 1; }
	$(call expect_failure,error_loop,python3 scripts/error_loop.py --sim $(LOOP_CASE_BUILD)/obj/sim --hops 2 \
	  --sim-arg +verilator+error+limit+1000000)

# RESET IN FOUR STATES
# The netlist with the kit's cell, pad and macro models, every flop and memory word unknown at the start.
RESET_BUILD := $(SCRIPTS_BUILD)/$(SCRIPTS_TAG)/reset_four_state

$(RESET_BUILD)/files.f: $(SCRIPTS_NETLIST) scripts/reset_four_state_tb.sv
	@mkdir -p $(dir $@)
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(SCRIPTS_KIT_MODELS) $(SCRIPTS_NETLIST) \
	  $(CURDIR)/scripts/reset_four_state_tb.sv > $@

reset_four_state: $(RESET_BUILD)/files.f
	$(call require_pass,reset_four_state,python3 scripts/reset_four_state.py --log $(RESET_BUILD)/sim.log \
	  --run '$(call four_state_sim,$<,reset_four_state_tb,$(RESET_BUILD)/sim.log)')

test-reset_four_state:
	@mkdir -p $(RESET_BUILD)/case
	python3 $(SCRIPTS_CASES)/reset_four_state/make_bad_netlist.py $(RESET_BUILD)/case/bad_netlist.v
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(SCRIPTS_KIT_MODELS) $(RESET_BUILD)/case/bad_netlist.v \
	  $(CURDIR)/scripts/reset_four_state_tb.sv > $(RESET_BUILD)/case/files.f
	$(call expect_failure,reset_four_state,python3 scripts/reset_four_state.py --log $(RESET_BUILD)/case/sim.log \
	  --run '$(call four_state_sim,$(RESET_BUILD)/case/files.f,reset_four_state_tb,$(RESET_BUILD)/case/sim.log)')

# BUS PLAN
# On the routed DEF, timed with the slow-corner SPEF that the whole sign-off extracts from it. BUS_PLAN_SPEF names
# another run's, and a missing one fails.
BUS_PLAN_SPEF ?= build/signoff/full/parasitics/slow_1p08V_125C.spef
BUS_PLAN_CASE := $(SCRIPTS_BUILD)/bus_plan_case
bus_plan_run = SCRIPTS_DEF=$(strip $(1)) SCRIPTS_SDC=$(strip $(2)) SCRIPTS_SPEF=$(strip $(3)) \
  SCRIPTS_REPORT=$(strip $(4)).txt SCRIPTS_TABLE=$(strip $(4)).rst $(call layout_script,scripts/bus_plan.tcl)

bus_plan: THREADS = 3
bus_plan:
	$(call require_pass,bus_plan,$(call bus_plan_run,$(SCRIPTS_DEF),constraints/ballarat_func.sdc,$(BUS_PLAN_SPEF),\
	  $(SCRIPTS_BUILD)/bus_plan))

# The table of the bus plan note, from the layout that SCRIPTS_DEF and BUS_PLAN_SPEF name. The script's title is
# dropped, since the note has its own headings.
BUS_PLAN_DOC := doc/bus_plan_table.rst

.PHONY: bus-plan-doc
bus-plan-doc: bus_plan
	@grep -q '^Generated by ' $(SCRIPTS_BUILD)/bus_plan.rst \
	  || { echo "bus-plan-doc: FAIL no generated-by line in $(SCRIPTS_BUILD)/bus_plan.rst"; exit 1; }
	{ echo ".. Generated by scripts/bus_plan.tcl (make bus-plan-doc) from the layout $(SCRIPTS_DEF) and the sign-off's SPEF $(BUS_PLAN_SPEF)."; \
	  echo; sed -n '/^Generated by /,$$p' $(SCRIPTS_BUILD)/bus_plan.rst; } > $(BUS_PLAN_DOC).tmp
	mv $(BUS_PLAN_DOC).tmp $(BUS_PLAN_DOC)

# Each case must fail for its own reason: a clock shorter than the macro access, no SPEF, a SPEF pin that the
# layout lacks, a SPEF without one net of the core, and a placed DEF.
test-bus_plan: THREADS = 3
test-bus_plan:
	@rm -rf $(BUS_PLAN_CASE)
	@mkdir -p $(BUS_PLAN_CASE)
	$(call expect_failure,bus_plan,$(call bus_plan_run,$(SCRIPTS_DEF),$(SCRIPTS_CASES)/bus_plan/tight_clock.sdc,\
	  $(BUS_PLAN_SPEF),$(BUS_PLAN_CASE)/tight_clock))
	@grep -q "^bus_plan: tap_read_.*trunk stage slack -" $(SCRIPTS_BUILD)/test_bus_plan.log \
	  || { echo "test-bus_plan: FAIL, the tight clock was refused for another reason"; exit 1; }
	$(call expect_failure,bus_plan,$(call bus_plan_run,$(SCRIPTS_DEF),constraints/ballarat_func.sdc,\
	  $(BUS_PLAN_CASE)/absent.spef,$(BUS_PLAN_CASE)/absent))
	@grep -q "^bus_plan: FAIL missing SPEF" $(SCRIPTS_BUILD)/test_bus_plan.log \
	  || { echo "test-bus_plan: FAIL, the missing SPEF was refused for another reason"; exit 1; }
	sed '0,/^\*I \*\([0-9]*\):[A-Z0-9_]* I /s//*I *\1:NO_SUCH_PIN I /' $(BUS_PLAN_SPEF) > $(BUS_PLAN_CASE)/bad_pin.spef
	$(call expect_failure,bus_plan,$(call bus_plan_run,$(SCRIPTS_DEF),constraints/ballarat_func.sdc,\
	  $(BUS_PLAN_CASE)/bad_pin.spef,$(BUS_PLAN_CASE)/bad_pin))
	@grep -q "^bus_plan: FAIL .*does not annotate" $(SCRIPTS_BUILD)/test_bus_plan.log \
	  || { echo "test-bus_plan: FAIL, the SPEF with a wrong pin was refused for another reason"; exit 1; }
	sed '0,/^\*END/{/^\*D_NET/,/^\*END/d}' $(BUS_PLAN_SPEF) > $(BUS_PLAN_CASE)/lost_net.spef
	$(call expect_failure,bus_plan,$(call bus_plan_run,$(SCRIPTS_DEF),constraints/ballarat_func.sdc,\
	  $(BUS_PLAN_CASE)/lost_net.spef,$(BUS_PLAN_CASE)/lost_net))
	@grep -q "^bus_plan: FAIL .*have no parasitics" $(SCRIPTS_BUILD)/test_bus_plan.log \
	  || { echo "test-bus_plan: FAIL, the SPEF without a net was refused for another reason"; exit 1; }
	$(call expect_failure,bus_plan,$(call bus_plan_run,$(SCRIPTS_CASES)/bus_plan/placed.def,\
	  constraints/ballarat_func.sdc,$(BUS_PLAN_SPEF),$(BUS_PLAN_CASE)/placed))
	@grep -q "^bus_plan: FAIL .*no routed wires" $(SCRIPTS_BUILD)/test_bus_plan.log \
	  || { echo "test-bus_plan: FAIL, the placed DEF was refused for another reason"; exit 1; }
