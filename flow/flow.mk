# LAYOUT OF THE LEVEL ballarat
THREADS ?= 6
BALLARAT_BUILD := $(CURDIR)/build/ballarat
ORFS_WORK := $(BALLARAT_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/ballarat/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/ballarat/base
ORFS_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/ballarat/base
DEF_DIR := $(BALLARAT_BUILD)/def
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/ballarat_func.sdc
SHIFT_SDC := constraints/ballarat_shift.sdc
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
# Routing layers for the placement report's congestion estimate
ROUTING_LAYERS := $(shell sed -n 's/^export \(M[AI][NX]_ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/config.mk)
FLOW_INPUTS := flow/config.mk flow/pdn.tcl flow/pad_straps.tcl flow/tracks.tcl flow/fastroute.tcl flow/stations.tcl flow/row_slots.tcl flow/pad_synchronizers.tcl flow/row_cuts.tcl flow/scan_swap.tcl \
  flow/hooks/pre_floorplan.tcl $(foreach hook,floorplan macro_place pdn global_place_skip_io global_place resize detail_place,flow/hooks/post_$(hook).tcl)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) BALLARAT_BUILD=$(BALLARAT_BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route eco finish gds layout-picture flow-ci equivalence early check-floorplan test-check-floorplan picture

# SYNTHESIS
synth: $(BALLARAT_BUILD)/synth.v

$(BALLARAT_BUILD)/synth.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(BALLARAT_BUILD)
	rm -rf $(BALLARAT_BUILD)/stages
	$(call synthesize,$(BALLARAT_BUILD),$(FUNC_SDC),$(RTL_FILES))
	@grep -h "^cells\|^area\|^worst" $(BALLARAT_BUILD)/synth_results.txt

# FLOORPLAN
floorplan: $(BALLARAT_BUILD)/floorplan.done

$(BALLARAT_BUILD)/floorplan/floorplan.json: $(BALLARAT_BUILD)/synth.v flow/floorplan.py
	python3 flow/floorplan.py --netlist $< $(foreach lef,$(KIT_LEFS),--lef $(lef)) --out $(dir $@)

$(BALLARAT_BUILD)/floorplan.done: $(BALLARAT_BUILD)/floorplan/floorplan.json $(FLOW_INPUTS)
	rm -rf $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS) $(DEF_DIR) $(BALLARAT_BUILD)/place.done
	mkdir -p $(ORFS_RESULTS)
	cp -p $(BALLARAT_BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp -p $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	touch $@

# PLACEMENT
place: $(BALLARAT_BUILD)/place.done

$(BALLARAT_BUILD)/place.done: $(BALLARAT_BUILD)/floorplan.done flow/scan_stitch.tcl flow/revision_cells.tcl
	rm -f $(ORFS_RESULTS)/3_* $(DEF_DIR)/3_*
	$(ORFS) place
	cp $(DEF_DIR)/3_5_place_dp.def $(BALLARAT_BUILD)/placed.def
	$(ROUTING_LAYERS) BALLARAT_BUILD=$(BALLARAT_BUILD) BALLARAT_SDC=$(FUNC_SDC) BALLARAT_FLOW_DIR=$(CURDIR)/flow BALLARAT_DEF=$(BALLARAT_BUILD)/placed.def \
	  $(call layout_script,flow/report_place.tcl) > $(BALLARAT_BUILD)/place_timing.txt 2>&1 \
	  || { tail -20 $(BALLARAT_BUILD)/place_timing.txt; exit 1; }
	$(ROUTING_LAYERS) BALLARAT_BUILD=$(BALLARAT_BUILD)/shift BALLARAT_SDC=$(SHIFT_SDC) BALLARAT_FLOW_DIR=$(CURDIR)/flow BALLARAT_DEF=$(BALLARAT_BUILD)/placed.def \
	  $(call layout_script,flow/report_place.tcl) > $(BALLARAT_BUILD)/place_timing_shift.txt 2>&1 \
	  || { tail -20 $(BALLARAT_BUILD)/place_timing_shift.txt; exit 1; }
	@grep "^figure" $(BALLARAT_BUILD)/place_timing.txt
	@grep "^figure .*slack\|^figure setup_check" $(BALLARAT_BUILD)/place_timing_shift.txt | sed 's/^figure /figure shift_/'
	touch $@

# CLOCK TREE
# Tree, SDC read again, setup and hold repair. Figures at both corners in cts_timing.txt.
cts: $(BALLARAT_BUILD)/cts.done

$(BALLARAT_BUILD)/cts.done: $(BALLARAT_BUILD)/place.done flow/config_cts.mk flow/hooks/post_cts.tcl flow/port_delays.tcl \
  flow/macro_clock.tcl flow/synchronizer_clock.tcl flow/spare_cells.tcl flow/spare_loads.tcl flow/stage_report.tcl
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(DEF_DIR)/4_* $(DEF_DIR)/5_* $(BALLARAT_BUILD)/grt.done
	$(ORFS) cts
	@grep "^figure" $(BALLARAT_BUILD)/cts_timing.txt
	touch $@

# GLOBAL ROUTE
# With repair on the global routes and antenna diodes. Overflow from the router's log.
grt: $(BALLARAT_BUILD)/grt.done

$(BALLARAT_BUILD)/grt.done: $(BALLARAT_BUILD)/cts.done flow/config_route.mk flow/hooks/post_global_route.tcl
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(DEF_DIR)/5_* $(BALLARAT_BUILD)/route.done
	$(ORFS) grt
	grep -h "^Total" $(ORFS_LOGS)/5_1_grt.log | tail -1 | awk '{print "figure global_route_overflow", $$NF}' \
	  >> $(BALLARAT_BUILD)/grt_timing.txt
	@grep "^figure" $(BALLARAT_BUILD)/grt_timing.txt
	touch $@

# DETAILED ROUTE AND FILL CELLS
route: $(BALLARAT_BUILD)/route.done

$(BALLARAT_BUILD)/route.done: $(BALLARAT_BUILD)/grt.done flow/hooks/post_detail_route.tcl flow/hooks/post_fillcell.tcl
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_* \
	  $(DEF_DIR)/5_2_* $(DEF_DIR)/5_3_* $(BALLARAT_BUILD)/eco.done
	$(ORFS) route
	touch $@

# TIMING ECO
# Setup and hold repair on the routed database with extracted wires, first in the functional mode and then in
# shift mode, each with a route of the touched nets. Figures in eco/MODE/eco.txt.
# The margins are the release's aims at sign-off, 0.10 ns of hold and 0.8 ns of setup, with room for the
# 0.01 ns by which this stage's hold read above the sign-off's (run 021) and for the route after the repair.
eco: $(BALLARAT_BUILD)/eco.done
ECO_DIR := $(BALLARAT_BUILD)/eco
ECO_HOLD_MARGIN := 0.12
ECO_SETUP_MARGIN := 0.85
ECO_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config_route.mk)
eco_stage = ECO_INPUT=$(1) ECO_SDC=$(2) ECO_WORK=$(ECO_DIR)/$(3) ECO_OUTPUT=$(4) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(5) BALLARAT_FLOW_DIR=$(CURDIR)/flow \
  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_HOLD_REPAIR=$(ECO_HOLD_REPAIR) $(call layout_script,flow/eco_hold.tcl) > $(ECO_DIR)/$(3)/eco.log 2>&1 \
  || { tail -20 $(ECO_DIR)/$(3)/eco.log; exit 1; }

$(BALLARAT_BUILD)/eco.done: $(BALLARAT_BUILD)/route.done flow/eco_hold.tcl flow/extraction.tcl $(ECO_HOLD_REPAIR) $(FUNC_SDC) $(SHIFT_SDC)
	rm -rf $(ECO_DIR) $(ORFS_RESULTS)/5_4_* $(ORFS_RESULTS)/5_5_* $(BALLARAT_BUILD)/finish.done
	mkdir -p $(ECO_DIR)/func $(ECO_DIR)/shift
	$(call eco_stage,$(ORFS_RESULTS)/5_route.odb,$(FUNC_SDC),func,$(ORFS_RESULTS)/5_4_eco_func.odb,$(ECO_SETUP_MARGIN))
	$(call eco_stage,$(ORFS_RESULTS)/5_4_eco_func.odb,$(SHIFT_SDC),shift,$(ORFS_RESULTS)/5_5_eco.odb,)
	@for mode in func shift; do sed "s/^figure /figure $${mode}_/" $(ECO_DIR)/$$mode/eco.txt; done
	touch $@

# FINISH
# Final DEF and netlist from the routed database, then routed timing on extracted wires at both corners.
finish: $(BALLARAT_BUILD)/finish.done

$(BALLARAT_BUILD)/finish.done: $(BALLARAT_BUILD)/eco.done flow/finish.tcl flow/extraction.tcl flow/stage_report.tcl
	rm -f $(ORFS_RESULTS)/6_* $(BALLARAT_BUILD)/final.def $(BALLARAT_BUILD)/final.gds
	FINISH_INPUT=$(ORFS_RESULTS)/5_5_eco.odb ORFS_RESULTS=$(ORFS_RESULTS) BALLARAT_BUILD=$(BALLARAT_BUILD) BALLARAT_FLOW_DIR=$(CURDIR)/flow \
	  $(call layout_script,flow/finish.tcl) > $(BALLARAT_BUILD)/finish.log 2>&1 || { tail -20 $(BALLARAT_BUILD)/finish.log; exit 1; }
	grep -h "violations = " $(ORFS_LOGS)/5_2_route.log | tail -1 | awk '{print "figure router_violations", $$NF}' \
	  | tr -d . >> $(BALLARAT_BUILD)/routed_timing.txt
	@grep "^figure" $(BALLARAT_BUILD)/routed_timing.txt
	touch $@

# GDS
# Merge, seal ring, then Activ and metal fill, one process a metal and four for Activ
# The kit's fill script had not finished Metal1 after 11 minutes and 20 GB on this die, so flow/fill.py fills.
# The seal ring's PCell takes the die's height as its width.
# GatPoly gets no fill, because cells and fillers gave it 17.03% against the minimum of 15% (run 018).
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) KLAYOUT_HOME=$(KIT_KLAYOUT)
GDS_DIR := $(BALLARAT_BUILD)/gds
FILL_JOBS := 1:0:4 1:1:4 1:2:4 1:3:4 8 10 30 50 67 126 134
FILL_NAMES := $(subst :,_,$(FILL_JOBS))

gds: $(BALLARAT_BUILD)/final.gds

$(BALLARAT_BUILD)/final.gds: $(BALLARAT_BUILD)/finish.done flow/config_finish.mk flow/fill.py
	rm -rf $(GDS_DIR) $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(GDS_DIR)
	$(ORFS) do-gds > $(GDS_DIR)/merge.log 2>&1 || { tail -20 $(GDS_DIR)/merge.log; exit 1; }
	set -- $$(sed -n 's/^export DIE_AREA = //p' $(BALLARAT_BUILD)/floorplan/floorplan.mk); \
	  $(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$4 -rd height=$$3 -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$(GDS_DIR)/sealed.gds \
	  > $(GDS_DIR)/sealring.log 2>&1 || { tail -20 $(GDS_DIR)/sealring.log; exit 1; }
	pids=""; for job in $(FILL_JOBS); do name=$$(echo $$job | tr : _); \
	  python3 flow/fill.py $(GDS_DIR)/sealed.gds $$job $(GDS_DIR)/fill_$$name.gds > $(GDS_DIR)/fill_$$name.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || { cat $(GDS_DIR)/fill_*.log; exit 1; }; done
	python3 flow/fill.py --merge $(GDS_DIR)/sealed.gds $(foreach name,$(FILL_NAMES),$(GDS_DIR)/fill_$(name).gds) $@
	@tail -qn 1 $(GDS_DIR)/fill_*.log

# LAYOUT PICTURE
# The final GDS with seal ring and fill, in the kit's layer colours, for doc/layout.png.
layout-picture: $(BALLARAT_BUILD)/final.gds
	GDS=$< LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp PNG=$(BALLARAT_BUILD)/layout.png WIDTH=1400 HEIGHT=520 \
	  python3 flow/layout_picture.py

# PICTURE
picture: $(BALLARAT_BUILD)/place.done
	DEF=$(BALLARAT_BUILD)/placed.def LEFS="$(KIT_LEFS)" PNG=$(BALLARAT_BUILD)/placed.png python3 flow/picture.py

# CHECKS
check-floorplan: $(BALLARAT_BUILD)/place.done
	python3 scripts/check_floorplan.py --def $(BALLARAT_BUILD)/placed.def \
	  --plan $(BALLARAT_BUILD)/floorplan/floorplan.json --config flow/config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef))

# The bad case must be refused, for each fault planted in it.
CHECK_CASE := tests/cases/check_floorplan
test-check-floorplan:
	@mkdir -p $(BALLARAT_BUILD)
	python3 scripts/check_floorplan.py --def $(CHECK_CASE)/bad_placed.def --plan $(CHECK_CASE)/bad_floorplan.json \
	  --config $(CHECK_CASE)/bad_config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef)) > $(BALLARAT_BUILD)/check_case.txt; \
	  test $$? -eq 1 || { echo "test-check-floorplan: the bad case was not refused"; exit 1; }
	@while read -r fault; do grep -qF "$$fault" $(BALLARAT_BUILD)/check_case.txt \
	  || { echo "test-check-floorplan: missed '$$fault'"; exit 1; }; done < $(CHECK_CASE)/expected_faults.txt
	@echo "test-check-floorplan: the bad case is refused for each planted fault"

# EQUIVALENCE
# The placed netlist against the RTL, with scan enable and test mode held low and the scan outputs taken off
# both sides. The checker reads the input pads from a copy of their Liberty (flow/equivalence_copy.py).
EQUIVALENCE_DIR := $(BALLARAT_BUILD)/equivalence
IO_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIVALENCE_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIVALENCE_DIR)/reference/io_slow.lib $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

equivalence: $(BALLARAT_BUILD)/place.done
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/reference $(EQUIVALENCE_DIR)/netlist
	cp -r $(BALLARAT_BUILD)/stages $(EQUIVALENCE_DIR)/stages
	python3 flow/equivalence_copy.py liberty $(IO_LIB) $(EQUIVALENCE_DIR)/reference/io_slow.lib
	PLACED_DEF=$(BALLARAT_BUILD)/placed.def NETLIST=$(EQUIVALENCE_DIR)/placed_full.v \
	  $(call layout_script,flow/write_netlist.tcl) > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1
	python3 flow/equivalence_copy.py netlist $(EQUIVALENCE_DIR)/placed_full.v $(EQUIVALENCE_DIR)/netlist/placed.v \
	  ballarat scan_out
	$(call equivalence_reference,$(EQUIVALENCE_DIR)/reference/reference.v,$(RTL_FILES)) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(call equivalence_check,$(EQUIVALENCE_DIR))

early: $(BALLARAT_BUILD)/place.done
	signoff run signoff/ballarat.toml --early $(BALLARAT_BUILD)/placed.def

flow-ci: place check-floorplan test-check-floorplan early equivalence
	@grep -q "^figure setup_check_warnings 0$$" $(BALLARAT_BUILD)/place_timing.txt \
	  || { echo "flow-ci: unconstrained endpoints or unclocked registers"; exit 1; }
	@grep -q "^figure setup_check_warnings 0$$" $(BALLARAT_BUILD)/place_timing_shift.txt \
	  || { echo "flow-ci: unconstrained endpoints or unclocked registers in shift mode"; exit 1; }
	@grep -q "^figure unmatched_constraints 0$$" $(BALLARAT_BUILD)/place_timing.txt \
	  || { echo "flow-ci: constraints that match nothing"; exit 1; }
