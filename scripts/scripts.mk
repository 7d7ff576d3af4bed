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

SIGNOFF_SCRIPTS := scan_flush reset_four_state error_loop utilization topmetal2_spacing miso_enable_time bus_plan \
  gate_enable spare_cells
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

# SPARE CELLS
# Groups, their ties and places, the farthest cell from a complete group, and each group's distance to a clock
# leaf of each edge and a reset net that can take one more load. SPARES_USED names the table of the spares
# that a metal-only change took into use, none on a base layout.
SPARES_USED ?=
spare_cells:
	$(call require_pass,spare_cells,python3 scripts/spare_cells.py --def $(SCRIPTS_DEF) \
	  $(foreach lef,$(SCRIPTS_LEFS),--lef $(lef)) $(if $(SPARES_USED),--used $(SPARES_USED)))

# Each fault planted in the case must be named, and the sound group whose feeds need a repeater must not be.
# Then the layout with used spares passes with its table, and fails with a table that leaves a used cell out
# and names cells that are no spares of the layout, and with one whose used group leaves cells far away.
SPARE_CASE := $(SCRIPTS_CASES)/spare_cells
spare_used_run = python3 scripts/spare_cells.py --def $(SPARE_CASE)/used.def $(foreach lef,$(SCRIPTS_LEFS),--lef $(lef)) \
  --used $(SPARE_CASE)/$(1)
test-spare_cells:
	$(call expect_failure,spare_cells,python3 scripts/spare_cells.py --def $(SPARE_CASE)/bad.def \
	  $(foreach lef,$(SCRIPTS_LEFS),--lef $(lef)))
	@while read -r fault; do grep -qF "$$fault" $(SCRIPTS_BUILD)/test_spare_cells.log \
	  || { echo "test-spare_cells: FAIL, missed '$$fault'"; exit 1; }; done < $(SPARE_CASE)/expected_faults.txt
	@! grep -F "spare_cells: spare_1_2" $(SCRIPTS_BUILD)/test_spare_cells.log \
	  || { echo "test-spare_cells: FAIL, spare_1_2 refused though a repeater brings its feeds within bound"; exit 1; }
	$(call require_pass,spare_cells,$(call spare_used_run,used_good.txt))
	$(call expect_failure,spare_cells,$(call spare_used_run,used_bad.txt))
	@while read -r fault; do grep -qF "$$fault" $(SCRIPTS_BUILD)/test_spare_cells.log \
	  || { echo "test-spare_cells: FAIL, missed '$$fault'"; exit 1; }; done < $(SPARE_CASE)/used_expected_faults.txt
	$(call expect_failure,spare_cells,$(call spare_used_run,used_far.txt))
	@grep -q "^spare_cells: 1505 cells whose nearest group was used over 530 um" $(SCRIPTS_BUILD)/test_spare_cells.log \
	  || { echo "test-spare_cells: FAIL, the cells left far by a used group were refused for another reason"; exit 1; }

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

# GATE ENABLE
# Nine macros take clk from above their clock gate: the eight tap macros and the coefficient macro. The proofs
# show, from every reachable state, that each one's enable is low at every clk edge that its gate holds back.
GATE_ENABLE_BUILD := $(SCRIPTS_BUILD)/gate_enable
GATE_ENABLE_TASKS := lane_0 lane_1 resampler
# $(call gate_enable_proofs,ROOT,WORK): every task on ROOT's rtl/ and scripts/gate_enable/, a line each, then the verdict.
# Only a proof passes, and only a failed base case counts as a counterexample.
gate_enable_proofs = (mkdir -p $(2); failed=""; for task in $(GATE_ENABLE_TASKS); do start=$$SECONDS; \
    (cd $(1) && sby -f -d $(2)/$$task scripts/gate_enable/gate_enable.sby $$task) > $(2)/$$task.log 2>&1; \
    status=$$?; seconds=$$((SECONDS - start)); \
    if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(2)/$$task.log; then \
      echo "gate_enable: $$task proved by k-induction in $$seconds s"; \
    elif [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(2)/$$task.log; then failed="$$failed $$task"; \
      echo "gate_enable: $$task counterexample at $$(grep -m1 'failed assertion.* step ' $(2)/$$task.log \
        | sed 's/.* at //') after $$seconds s"; \
    else failed="$$failed $$task"; \
      echo "gate_enable: $$task undecided or not run (exit $$status), see $(2)/$$task.log"; fi; \
  done; \
  if [ -n "$$failed" ]; then echo "gate_enable: FAIL$$failed"; exit 1; fi; \
  echo "gate_enable: PASS $(GATE_ENABLE_TASKS), every enable low at the edges that its gate holds back")

gate_enable:
	$(call require_pass,gate_enable,$(call gate_enable_proofs,$(CURDIR),$(GATE_ENABLE_BUILD)))

# The copy of lane_cluster.sv loses station_busy from its gate enable, and the copy of ref_resampler.sv
# loses host_coef_enable. The lane's missing term shows only when the zero sweep ends, 2,048 cycles after
# reset, so the copy's sweep is cut to 4 words to bring that end within the proof's 20 steps. The copy with
# the short sweep alone must still be proved, and with the fault every task must end in a counterexample.
GATE_ENABLE_CASE := $(GATE_ENABLE_BUILD)/case
test-gate_enable:
	rm -rf $(GATE_ENABLE_CASE)
	mkdir -p $(GATE_ENABLE_CASE)/scripts
	cp -r rtl $(GATE_ENABLE_CASE)/rtl
	cp -r scripts/gate_enable $(GATE_ENABLE_CASE)/scripts/gate_enable
	sed -i "s/sweep_address == 11'd2047/sweep_address == 11'd3/" $(GATE_ENABLE_CASE)/rtl/lane_cluster.sv
	! cmp -s rtl/lane_cluster.sv $(GATE_ENABLE_CASE)/rtl/lane_cluster.sv
	@$(call gate_enable_proofs,$(GATE_ENABLE_CASE),$(GATE_ENABLE_CASE)/short_sweep) > $(GATE_ENABLE_CASE)/short_sweep.log 2>&1 \
	  || { cat $(GATE_ENABLE_CASE)/short_sweep.log; echo "test-gate_enable: FAIL, the short sweep alone is not proved"; exit 1; }
	sed -i 's/ || station_busy || / || /' $(GATE_ENABLE_CASE)/rtl/lane_cluster.sv
	sed -i 's/ | host_coef_enable | / | /' $(GATE_ENABLE_CASE)/rtl/ref_resampler.sv
	! grep -q 'station_busy || error_valid' $(GATE_ENABLE_CASE)/rtl/lane_cluster.sv
	! grep -q '| host_coef_enable |' $(GATE_ENABLE_CASE)/rtl/ref_resampler.sv
	$(call expect_failure,gate_enable,$(call gate_enable_proofs,$(GATE_ENABLE_CASE),$(GATE_ENABLE_CASE)/fault))
	@for task in $(GATE_ENABLE_TASKS); do grep "^gate_enable: $$task counterexample" $(SCRIPTS_BUILD)/test_gate_enable.log \
	  || { echo "test-gate_enable: FAIL, $$task was refused for another reason"; exit 1; }; done

# MACRO BUDGET
# Hold and setup at the SRAM pins broken into their parts, and for each macro port its clock, its stations and
# the clock offset that would meet hold without delay cells. Slow and fast corners in the functional mode, and
# the fast corner in shift mode. It is a survey, not a sign-off script, so it fails only when a macro, a path or
# a line of a report is missing.
MACRO_BUDGET_LAYOUT ?= build/ballarat/final.def
MACRO_BUDGET_SIGNOFF ?= build/signoff/full
MACRO_BUDGET_CONSTRAINTS ?= constraints
MACRO_BUDGET_RUNS := func:slow_1p08V_125C func:fast_1p32V_m40C shift:fast_1p32V_m40C
MACRO_BUDGET_BUILD := $(SCRIPTS_BUILD)/macro_budget
# $(call macro_budget_run,MODE,CORNER,SDC,OUTPUT_STEM)
macro_budget_run = SCRIPTS_LAYOUT=$(MACRO_BUDGET_LAYOUT) SCRIPTS_SPEF=$(MACRO_BUDGET_SIGNOFF)/parasitics/$(strip $(2)).spef \
  SCRIPTS_SDC=$(strip $(3)) SCRIPTS_CORNER=$(strip $(2)) SCRIPTS_MODE=$(strip $(1)) SCRIPTS_TABLE=$(strip $(4)).tsv \
  SCRIPTS_REPORT=$(strip $(4)).rpt $(call layout_script,scripts/macro_budget.tcl)
macro_budget_mode = $(word 1,$(subst :, ,$(1)))
macro_budget_corner = $(word 2,$(subst :, ,$(1)))

.PHONY: macro-budget test-macro-budget
macro-budget: THREADS = 4
macro-budget:
	@mkdir -p $(MACRO_BUDGET_BUILD)
	@$(foreach run,$(MACRO_BUDGET_RUNS),$(call macro_budget_run,$(call macro_budget_mode,$(run)),\
	  $(call macro_budget_corner,$(run)),$(MACRO_BUDGET_CONSTRAINTS)/ballarat_$(call macro_budget_mode,$(run)).sdc,\
	  $(MACRO_BUDGET_BUILD)/$(subst :,_,$(run))) > $(MACRO_BUDGET_BUILD)/$(subst :,_,$(run)).log 2>&1 \
	  || { tail -20 $(MACRO_BUDGET_BUILD)/$(subst :,_,$(run)).log; exit 1; }; \
	  grep '^macro_budget: ' $(MACRO_BUDGET_BUILD)/$(subst :,_,$(run)).log; \
	  grep -q '^macro_budget: done' $(MACRO_BUDGET_BUILD)/$(subst :,_,$(run)).log || exit 1;)
	cat $(foreach run,$(MACRO_BUDGET_RUNS),$(MACRO_BUDGET_BUILD)/$(subst :,_,$(run)).tsv) > $(MACRO_BUDGET_BUILD)/macro_budget.tsv

# A wrong macro instance, and an SDC without clock uncertainty, whose path reports then lack that line
MACRO_BUDGET_CASE := $(MACRO_BUDGET_BUILD)/case
test-macro-budget: THREADS = 4
test-macro-budget:
	@mkdir -p $(MACRO_BUDGET_CASE)
	$(call expect_failure,macro_budget,SCRIPTS_MACROS="u_core.u_hop_sequencer.u_histories history" \
	  $(call macro_budget_run,func,slow_1p08V_125C,$(MACRO_BUDGET_CONSTRAINTS)/ballarat_func.sdc,\
	  $(MACRO_BUDGET_CASE)/wrong_instance))
	@grep -q "^macro_budget: FAIL no macro instance u_core.u_hop_sequencer.u_histories" $(SCRIPTS_BUILD)/test_macro_budget.log \
	  || { echo "test-macro-budget: FAIL, the wrong instance was refused for another reason"; exit 1; }
	grep -v set_clock_uncertainty $(MACRO_BUDGET_CONSTRAINTS)/ballarat_func.sdc > $(MACRO_BUDGET_CASE)/no_uncertainty.sdc
	$(call expect_failure,macro_budget,$(call macro_budget_run,func,slow_1p08V_125C,$(MACRO_BUDGET_CASE)/no_uncertainty.sdc,\
	  $(MACRO_BUDGET_CASE)/no_uncertainty))
	@grep -q "^macro_budget: FAIL .*no clock uncertainty line" $(SCRIPTS_BUILD)/test_macro_budget.log \
	  || { echo "test-macro-budget: FAIL, the SDC without uncertainty was refused for another reason"; exit 1; }

# CELL CAUSES
# Every delay cell and sg13g2_buf_1 of a layout by the cause that placed it. With CELL_CAUSES_BEFORE, an
# earlier layout is classified too and the counts are set side by side.
CELL_CAUSES_LAYOUT ?= build/ballarat/final.def
CELL_CAUSES_BEFORE ?=
CELL_CAUSES_BUILD := $(SCRIPTS_BUILD)/cell_causes
# $(call cell_causes_run,LAYOUT,OUTPUT_STEM)
cell_causes_run = SCRIPTS_LAYOUT=$(1) SCRIPTS_TABLE=$(2).tsv $(call layout_script,scripts/cell_causes.tcl) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }; grep '^cell_causes: ' $(2).log; grep -q '^cell_causes: done' $(2).log

.PHONY: cell-causes
cell-causes: THREADS = 2
cell-causes:
	@mkdir -p $(CELL_CAUSES_BUILD)
	@$(if $(CELL_CAUSES_BEFORE),$(call cell_causes_run,$(CELL_CAUSES_BEFORE),$(CELL_CAUSES_BUILD)/before))
	@$(call cell_causes_run,$(CELL_CAUSES_LAYOUT),$(CELL_CAUSES_BUILD)/after)
	@if [ -n "$(CELL_CAUSES_BEFORE)" ]; then awk -F'\t' 'FNR == 1 { side++ } $$1 == "cells" { cells[side] = $$3 } \
	  $$1 == "cause" { key = $$2 " " $$3; count[key, side] += $$6; keys[key] = 1 } \
	  END { printf "0 %-36s %8s %8s %8s\n", "cause and cell", "before", "after", "change"; \
	    for (key in keys) printf "1 %-36s %8d %8d %+8d\n", key, count[key, 1], count[key, 2], count[key, 2] - count[key, 1]; \
	    printf "2 %-36s %8d %8d %+8d\n", "all placed cells", cells[1], cells[2], cells[2] - cells[1] }' \
	  $(CELL_CAUSES_BUILD)/before.tsv $(CELL_CAUSES_BUILD)/after.tsv | sort | cut -c3- | tee $(CELL_CAUSES_BUILD)/comparison.txt; fi

# A layout with one hold cell renamed to a family that no step of the flow uses
.PHONY: test-cell-causes
test-cell-causes: THREADS = 2
test-cell-causes:
	@mkdir -p $(CELL_CAUSES_BUILD)/case
	name=$$(grep -m1 -o ' - hold[0-9]* sg13g2_dlygate' $(CELL_CAUSES_LAYOUT) | cut -d' ' -f3); test -n "$$name"; \
	  sed "s/\b$$name\b/stray_$$name/g" $(CELL_CAUSES_LAYOUT) > $(CELL_CAUSES_BUILD)/case/stray.def
	$(call expect_failure,cell_causes,SCRIPTS_LAYOUT=$(CELL_CAUSES_BUILD)/case/stray.def \
	  SCRIPTS_TABLE=$(CELL_CAUSES_BUILD)/case/stray.tsv $(call layout_script,scripts/cell_causes.tcl))
	@grep -q "^cell_causes: FAIL 1 cells of no known family, the first stray_hold" $(SCRIPTS_BUILD)/test_cell_causes.log \
	  || { echo "test-cell-causes: FAIL, the stray cell was refused for another reason"; exit 1; }

# CLOCK TREE
# The clk tree of two layouts level by level: cells, wire, pin and wire capacitance and power of every tree
# net, where the trees part, how far placement moved their clock pins, and the macro clock branches. Each
# layout is one of the layout tool's databases with the SPEF of the same name beside it. It is a survey, not
# a sign-off script, so it fails only on a missing or unread input.
CLOCK_TREE_LAYOUT ?= build/ballarat/orfs/results/ihp-sg13g2/ballarat/base/6_final.odb
CLOCK_TREE_BEFORE ?=
CLOCK_TREE_CORNER ?= typ_1p20V_25C
# Optional: each layout's per-instance power from a sign-off power run (power/instances.tsv of its folder),
# which adds the power with the workload's activity
CLOCK_TREE_POWER_BEFORE ?=
CLOCK_TREE_POWER_AFTER ?=
CLOCK_TREE_BUILD := $(SCRIPTS_BUILD)/clock_tree
# $(call clock_tree_run,LAYOUT,OUTPUT_STEM)
clock_tree_run = SCRIPTS_LAYOUT=$(1) SCRIPTS_SPEF=$(basename $(1)).spef SCRIPTS_SDC=constraints/ballarat_func.sdc \
  SCRIPTS_CORNER=$(CLOCK_TREE_CORNER) SCRIPTS_NETS=$(2)_nets.tsv SCRIPTS_SINKS=$(2)_sinks.tsv \
  $(call layout_script,scripts/clock_tree_levels.tcl) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
  grep '^clock_tree_levels: ' $(2).log; grep -q '^clock_tree_levels: done' $(2).log

.PHONY: clock-tree
clock-tree: THREADS = 2
clock-tree:
	@test -n "$(CLOCK_TREE_BEFORE)" || { echo "clock-tree: FAIL CLOCK_TREE_BEFORE names no layout"; exit 1; }
	@mkdir -p $(CLOCK_TREE_BUILD)
	@$(call clock_tree_run,$(CLOCK_TREE_BEFORE),$(CLOCK_TREE_BUILD)/before)
	@$(call clock_tree_run,$(CLOCK_TREE_LAYOUT),$(CLOCK_TREE_BUILD)/after)
	python3 scripts/clock_tree_compare.py --label before --nets $(CLOCK_TREE_BUILD)/before_nets.tsv \
	  --sinks $(CLOCK_TREE_BUILD)/before_sinks.tsv --label after --nets $(CLOCK_TREE_BUILD)/after_nets.tsv \
	  --sinks $(CLOCK_TREE_BUILD)/after_sinks.tsv $(if $(CLOCK_TREE_POWER_BEFORE),--power $(CLOCK_TREE_POWER_BEFORE) \
	  --power $(CLOCK_TREE_POWER_AFTER)) > $(CLOCK_TREE_BUILD)/comparison.txt || { cat $(CLOCK_TREE_BUILD)/comparison.txt; exit 1; }
	@grep -q '^clock_tree_compare: done' $(CLOCK_TREE_BUILD)/comparison.txt
	@echo "clock-tree: $(CLOCK_TREE_BUILD)/comparison.txt"

# CLOCK TREE BUILDER
# The tree builder alone on the placement stage's database, as the flow's tree stage runs it, with the spare
# cells whose centres lie between CLOCK_TREE_SPARES_FROM and CLOCK_TREE_SPARES_TO um along x taken out first
# (both empty keeps them all). It prints the tree's cells and its leaves by the registers that they drive.
# The cells left out and the options are those of the platform and flow/config.mk, and of CTS_ARGS in
# flow/config_cts.mk. A survey: it fails only on a missing or unread input.
CLOCK_TREE_PLACED ?= build/ballarat/orfs/results/ihp-sg13g2/ballarat/base/3_place.odb
CLOCK_TREE_SPARES_FROM ?=
CLOCK_TREE_SPARES_TO ?=
CLOCK_TREE_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad* sg13g2_sdf* sg13g2_dllrq_1
CLOCK_TREE_OPTIONS := -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 160 \
  -max_skew 0.25

.PHONY: clock-tree-builder
clock-tree-builder: THREADS = 4
clock-tree-builder:
	@mkdir -p $(CLOCK_TREE_BUILD)
	@SCRIPTS_LAYOUT=$(CLOCK_TREE_PLACED) SCRIPTS_SDC=$(basename $(CLOCK_TREE_PLACED)).sdc \
	  SCRIPTS_DONT_USE="$(CLOCK_TREE_DONT_USE)" SCRIPTS_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" \
	  SCRIPTS_SPARES_FROM=$(CLOCK_TREE_SPARES_FROM) SCRIPTS_SPARES_TO=$(CLOCK_TREE_SPARES_TO) \
	  SCRIPTS_OUTPUT=$(CLOCK_TREE_BUILD)/builder.tsv $(call layout_script,scripts/clock_tree_builder.tcl) \
	  > $(CLOCK_TREE_BUILD)/builder.log 2>&1 || { tail -20 $(CLOCK_TREE_BUILD)/builder.log; exit 1; }
	@grep '^clock_tree_builder: ' $(CLOCK_TREE_BUILD)/builder.log
	@grep -q '^clock_tree_builder: done' $(CLOCK_TREE_BUILD)/builder.log

# HOLD DIFFERENCE
# Hold slack of the same endpoints in the flow's views (the global routes' estimate, the routed extraction
# before the timing ECO, the finish stage's) and in the sign-off's extraction, in the functional mode. It
# measures what the flow's hold margins must cover. It is a survey, not a sign-off script.
HOLD_DIFFERENCE_SIGNOFF ?= build/signoff/full
HOLD_DIFFERENCE_BUILD := $(SCRIPTS_BUILD)/hold_difference
# $(call hold_difference_view,LAYOUT,PARASITICS,OUTPUT)
hold_difference_view = HOLD_DIFFERENCE_BONDPAD_LIB=flow/views/bondpad_70x70.lib HOLD_DIFFERENCE_LAYOUT=$(1) \
  HOLD_DIFFERENCE_SDC=constraints/ballarat_func.sdc HOLD_DIFFERENCE_PARASITICS="$(2)" HOLD_DIFFERENCE_BOUND=1.0 \
  HOLD_DIFFERENCE_OUT=$(strip $(3)) $(call layout_script,scripts/hold_difference.tcl) > $(basename $(strip $(3))).log 2>&1 \
  || { tail -20 $(basename $(strip $(3))).log; exit 1; }
HOLD_DIFFERENCE_CORNERS = slow $(1)_slow$(2).spef fast $(1)_fast$(2).spef

.PHONY: hold-difference test-hold-difference
hold-difference: THREADS = 4
hold-difference:
	@mkdir -p $(HOLD_DIFFERENCE_BUILD)
	$(call hold_difference_view,$(ORFS_RESULTS)/5_1_grt.odb,global_routing,$(HOLD_DIFFERENCE_BUILD)/global_routes.txt)
	$(call hold_difference_view,$(ORFS_RESULTS)/5_route.odb,$(call HOLD_DIFFERENCE_CORNERS,$(ECO_DIR)/func/routed),\
	  $(HOLD_DIFFERENCE_BUILD)/routed.txt)
	$(call hold_difference_view,$(ORFS_RESULTS)/6_final.odb,$(call HOLD_DIFFERENCE_CORNERS,$(ORFS_RESULTS)/6_final),\
	  $(HOLD_DIFFERENCE_BUILD)/final.txt)
	$(call hold_difference_view,$(BALLARAT_BUILD)/final.def,slow $(HOLD_DIFFERENCE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  fast $(HOLD_DIFFERENCE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef,$(HOLD_DIFFERENCE_BUILD)/signoff.txt)
	python3 scripts/hold_difference.py --flow $(HOLD_DIFFERENCE_BUILD)/global_routes.txt \
	  --reference $(HOLD_DIFFERENCE_BUILD)/routed.txt --label "global routes to routed"
	python3 scripts/hold_difference.py --flow $(HOLD_DIFFERENCE_BUILD)/final.txt \
	  --reference $(HOLD_DIFFERENCE_BUILD)/signoff.txt --label "finish stage to sign-off"

# A slack list with a line that has no slack
test-hold-difference:
	@mkdir -p $(HOLD_DIFFERENCE_BUILD)
	printf 'u_core.first/D 0.1000\nu_core.second/D\n' > $(HOLD_DIFFERENCE_BUILD)/bad.txt
	$(call expect_failure,hold_difference,python3 scripts/hold_difference.py --flow $(HOLD_DIFFERENCE_BUILD)/bad.txt \
	  --reference $(HOLD_DIFFERENCE_BUILD)/bad.txt)

# REVISION CELLS, FLOORPLAN AND CURRENT DENSITY
SIGNOFF_SCRIPTS += revision_cells floorplan_same current_density
SIGNOFF_SCRIPT_TESTS += test-revision_cells test-floorplan_same test-current_density
.PHONY: revision_cells floorplan_same current_density test-revision_cells test-floorplan_same test-current_density
SCRIPTS_LEF_ARGS := $(foreach lef,$(SCRIPTS_LEFS),--lef $(lef))

# REVISION CELLS
# The expected ID is the one that the top-level bench reads at the pins.
REVISION_CELLS_ID ?= --bench tb/ballarat_tb.sv --constant ID_VALUE
REVISION_CELLS_CASE := $(SCRIPTS_BUILD)/revision_cells_case
revision_cells_run = python3 scripts/revision_cells.py --def $(1) $(SCRIPTS_LEF_ARGS) $(2)

revision_cells:
	$(call require_pass,revision_cells,$(call revision_cells_run,$(SCRIPTS_DEF),$(REVISION_CELLS_ID)))

# The good case and the case with bits 2:0 moved to their other halves (ID 0x42410004) must pass, and each
# bad case must fail for its own reason.
test-revision_cells:
	@mkdir -p $(REVISION_CELLS_CASE)
	python3 $(SCRIPTS_CASES)/revision_cells/make_cases.py $(REVISION_CELLS_CASE)
	$(call require_pass,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/good.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id.sv --constant ID_VALUE))
	$(call expect_failure,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/missing.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id.sv --constant ID_VALUE))
	@grep -q "^revision_cells: .*u_bit5.u_low is missing" $(SCRIPTS_BUILD)/test_revision_cells.log \
	  || { echo "test-revision_cells: FAIL, the missing cell was refused for another reason"; exit 1; }
	$(call expect_failure,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/split.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id.sv --constant ID_VALUE))
	@grep -q "^revision_cells: bit 2: the pair is 40.0 rows" $(SCRIPTS_BUILD)/test_revision_cells.log \
	  || { echo "test-revision_cells: FAIL, the split pair was refused for another reason"; exit 1; }
	$(call expect_failure,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/both.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id.sv --constant ID_VALUE))
	@grep -q "^revision_cells: bit 4: both halves drive" $(SCRIPTS_BUILD)/test_revision_cells.log \
	  || { echo "test-revision_cells: FAIL, the pair with both halves driving was refused for another reason"; exit 1; }
	$(call expect_failure,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/pattern.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id.sv --constant ID_VALUE))
	@grep -q "^revision_cells: the cells give revision 0x07" $(SCRIPTS_BUILD)/test_revision_cells.log \
	  || { echo "test-revision_cells: FAIL, the wrong pattern was refused for another reason"; exit 1; }
	$(call require_pass,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/moved.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id_moved.sv --constant ID_VALUE))
	$(call expect_failure,revision_cells,$(call revision_cells_run,$(REVISION_CELLS_CASE)/far.def,\
	  --bench $(SCRIPTS_CASES)/revision_cells/bench_id.sv --constant ID_VALUE))
	@grep -q "^revision_cells: bit 1: u_low, the open half, is 36.8 um" $(SCRIPTS_BUILD)/test_revision_cells.log \
	  || { echo "test-revision_cells: FAIL, the far open half was refused for another reason"; exit 1; }

# FLOORPLAN AGAINST RELEASE 1.2
# The reference is written from release 1.2's final DEF, build/eco/layout/final.def of make signoff on a clean
# checkout of 7924b1d (run 030): make floorplan-reference FLOORPLAN_RELEASE_DEF=that file.
FLOORPLAN_REFERENCE := scripts/floorplan_release_1_2.txt
FLOORPLAN_CASE := $(SCRIPTS_BUILD)/floorplan_same_case
floorplan_same_run = python3 scripts/floorplan_same.py --def $(1) $(SCRIPTS_LEF_ARGS) --reference $(2)

floorplan_same:
	$(call require_pass,floorplan_same,$(call floorplan_same_run,$(SCRIPTS_DEF),$(FLOORPLAN_REFERENCE)))

.PHONY: floorplan-reference
floorplan-reference:
	@test -f "$(FLOORPLAN_RELEASE_DEF)" || { echo "floorplan-reference: FAIL no FLOORPLAN_RELEASE_DEF file"; exit 1; }
	python3 scripts/floorplan_same.py --def $(FLOORPLAN_RELEASE_DEF) $(SCRIPTS_LEF_ARGS) --write $(FLOORPLAN_REFERENCE) \
	  --source "release 1.2's final DEF (run 030, make signoff on a clean checkout of commit 7924b1d)" \
	  --regenerate "make floorplan-reference FLOORPLAN_RELEASE_DEF=<build/eco/layout/final.def of that run>"

# A reference from a small DEF, which must pass, then a moved pin, two pins swapped, a moved macro and a
# wider outline, each refused for its own reason.
test-floorplan_same:
	@mkdir -p $(FLOORPLAN_CASE)
	python3 scripts/floorplan_same.py --def $(SCRIPTS_CASES)/floorplan_same/reference.def $(SCRIPTS_LEF_ARGS) \
	  --write $(FLOORPLAN_CASE)/reference.txt
	$(call require_pass,floorplan_same,$(call floorplan_same_run,$(SCRIPTS_CASES)/floorplan_same/reference.def,\
	  $(FLOORPLAN_CASE)/reference.txt))
	$(call expect_failure,floorplan_same,$(call floorplan_same_run,$(SCRIPTS_CASES)/floorplan_same/moved_pin.def,\
	  $(FLOORPLAN_CASE)/reference.txt))
	@grep -q "^floorplan_same: pin gpio_irq: .*port at 545000 35000" $(SCRIPTS_BUILD)/test_floorplan_same.log \
	  || { echo "test-floorplan_same: FAIL, the moved pin was refused for another reason"; exit 1; }
	$(call expect_failure,floorplan_same,$(call floorplan_same_run,$(SCRIPTS_CASES)/floorplan_same/swapped_order.def,\
	  $(FLOORPLAN_CASE)/reference.txt))
	@grep -q "^floorplan_same: pin order along the north edge differs" $(SCRIPTS_BUILD)/test_floorplan_same.log \
	  || { echo "test-floorplan_same: FAIL, the swapped pins were refused for another reason"; exit 1; }
	$(call expect_failure,floorplan_same,$(call floorplan_same_run,$(SCRIPTS_CASES)/floorplan_same/moved_macro.def,\
	  $(FLOORPLAN_CASE)/reference.txt))
	@grep -q "^floorplan_same: macro u_core.u_macro: " $(SCRIPTS_BUILD)/test_floorplan_same.log \
	  || { echo "test-floorplan_same: FAIL, the moved macro was refused for another reason"; exit 1; }
	$(call expect_failure,floorplan_same,$(call floorplan_same_run,$(SCRIPTS_CASES)/floorplan_same/outline.def,\
	  $(FLOORPLAN_CASE)/reference.txt))
	@grep -q "^floorplan_same: die: " $(SCRIPTS_BUILD)/test_floorplan_same.log \
	  || { echo "test-floorplan_same: FAIL, the wider outline was refused for another reason"; exit 1; }

# CURRENT DENSITY
# The per-segment currents of the whole sign-off's static IR analysis, on the layout that it analysed.
SCRIPTS_SIGNOFF_OUT ?= build/signoff/full
CURRENT_DENSITY_DEF ?= $(SCRIPTS_SIGNOFF_OUT)/layout/final.def
current_density_run = python3 scripts/current_density.py --def $(1) --currents $(2) --tech-lef $(SCRIPTS_TECH_LEF) \
  $(SCRIPTS_LEF_ARGS)

current_density:
	$(call require_pass,current_density,$(call current_density_run,$(CURRENT_DENSITY_DEF),$(SCRIPTS_SIGNOFF_OUT)/ir))

# One Metal1 segment over the limit, then no current files
test-current_density:
	$(call expect_failure,current_density,$(call current_density_run,$(SCRIPTS_CASES)/current_density/rail.def,\
	  $(SCRIPTS_CASES)/current_density))
	@grep -q "^current_density: FAIL 1 segments or vias over" $(SCRIPTS_BUILD)/test_current_density.log \
	  || { echo "test-current_density: FAIL, the case was refused for another reason"; exit 1; }
	$(call expect_failure,current_density,$(call current_density_run,$(SCRIPTS_CASES)/current_density/rail.def,\
	  $(SCRIPTS_BUILD)/no_such_folder))
	@grep -q "^current_density: FAIL missing file" $(SCRIPTS_BUILD)/test_current_density.log \
	  || { echo "test-current_density: FAIL, the missing file was refused for another reason"; exit 1; }

# SPARE CELL MAP
# doc/spare_map_table.rst from the layout's DEF, for the integration notes, with the used cells marked when
# SPARES_USED names their table
SPARE_MAP_DOC ?= doc/spare_map_table.rst
.PHONY: spare-map-doc
spare-map-doc:
	python3 scripts/spare_map.py --def $(SCRIPTS_DEF) --out $(SPARE_MAP_DOC) $(if $(SPARE_MAP_SOURCE),--source "$(SPARE_MAP_SOURCE)") \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# FRONT-END LAYERS
# The front-end layers of the ECO's GDS against release 1.3's as make rebuilds it, compared cell by cell:
# every cell's own shapes, its instances of cells with front-end shapes, and the top cell's fill. The layer
# numbers come from the kit's layer properties.
FRONT_END_REFERENCE ?= $(BALLARAT_BUILD)/final.gds
FRONT_END_GDS ?= $(ECO_LAYOUT)/final.gds
FRONT_END_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FRONT_END_CASE := $(SCRIPTS_BUILD)/front_end_same_case
front_end_same_run = $(SCRIPTS_PYTHON) scripts/front_end_same.py --lyp $(FRONT_END_LYP) --reference $(1) --gds $(2)
SIGNOFF_SCRIPT_TESTS += test-front_end_same
.PHONY: front_end_same test-front_end_same

front_end_same:
	$(call require_pass,front_end_same,$(call front_end_same_run,$(FRONT_END_REFERENCE),$(FRONT_END_GDS)))

# A copy whose metal alone differs must pass. Then a moved gate in a cell, a moved instance in the top cell,
# missing active and poly fill, and a new cell with an N-well, each refused for its own reason.
test-front_end_same:
	@mkdir -p $(FRONT_END_CASE)
	$(SCRIPTS_PYTHON) $(SCRIPTS_CASES)/front_end_same/make_cases.py $(FRONT_END_CASE)
	$(call require_pass,front_end_same,\
	  $(call front_end_same_run,$(FRONT_END_CASE)/reference.gds,$(FRONT_END_CASE)/metal.gds))
	$(call expect_failure,front_end_same,\
	  $(call front_end_same_run,$(FRONT_END_CASE)/reference.gds,$(FRONT_END_CASE)/gate.gds))
	@grep -q "^front_end_same: cell inverter GatPoly 5/0: 1 shapes against 1, 2 polygons" \
	  $(SCRIPTS_BUILD)/test_front_end_same.log \
	  || { echo "test-front_end_same: FAIL, the moved gate was refused for another reason"; exit 1; }
	$(call expect_failure,front_end_same,\
	  $(call front_end_same_run,$(FRONT_END_CASE)/reference.gds,$(FRONT_END_CASE)/instance.gds))
	@grep -q "^front_end_same: cell chip: extra instance of inverter at r0 \*1 20480,10000" \
	  $(SCRIPTS_BUILD)/test_front_end_same.log \
	  || { echo "test-front_end_same: FAIL, the moved instance was refused for another reason"; exit 1; }
	$(call expect_failure,front_end_same,\
	  $(call front_end_same_run,$(FRONT_END_CASE)/reference.gds,$(FRONT_END_CASE)/fill.gds))
	@grep -q "^front_end_same: cell chip Activ 1/22: 5 shapes against 6" $(SCRIPTS_BUILD)/test_front_end_same.log \
	  || { echo "test-front_end_same: FAIL, the missing fill was refused for another reason"; exit 1; }
	$(call expect_failure,front_end_same,\
	  $(call front_end_same_run,$(FRONT_END_CASE)/reference.gds,$(FRONT_END_CASE)/extra.gds))
	@grep -q "^front_end_same: cell well_tap with front-end shapes only in the compared GDS" \
	  $(SCRIPTS_BUILD)/test_front_end_same.log \
	  || { echo "test-front_end_same: FAIL, the new cell was refused for another reason"; exit 1; }
