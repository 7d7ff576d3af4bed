# HAND-OFF VIEWS
VIEWS_DIR := $(BALLARAT_BUILD)/views
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_THREADS ?= 4
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,ballarat.gds ballarat.def ballarat.lef ballarat.v \
  $(foreach corner,$(VIEW_CORNERS),ballarat_$(corner).lib ballarat_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),ballarat_$(mode).sdc))
VIEW_ENV = BALLARAT_FLOW_DIR=$(CURDIR)/flow ORFS_RESULTS=$(ORFS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) VIEW_LOGS=$(VIEW_LOGS)
# The kit's rules hold a single nominal model, so the finish stage scales its one extraction for the slow
# and fast corners, and the typical corner takes it as it is.
VIEW_SPEF_slow_1p08V_125C := 6_final_slow.spef
VIEW_SPEF_typ_1p20V_25C := 6_final.spef
VIEW_SPEF_fast_1p32V_m40C := 6_final_fast.spef
# The Liberty models come from the functional SDC without the board's driving cells, because the model
# would otherwise count the driver into every arc from an input, the clock's too.
VIEW_LIBERTY_SDC := $(VIEW_WORK)/ballarat_func_undriven.sdc

# $(call view_made,FILE) fails the rule on a missing or empty view, and removes an empty one.
view_made = test -s $(1) || { rm -f $(1); echo "views: $(1) is missing or empty"; exit 1; }
# $(call view_session,SCRIPT,LOG,OUTPUT,VARIABLES) runs a layout session and fails on its exit status.
view_session = $(VIEW_ENV) $(4) $(call layout_script,$(1)) > $(2) 2>&1 || { rm -f $(3); tail -20 $(2); exit 1; }

.PHONY: views views-check test-views-check

views: views-check
	@ls -l $(VIEW_FILES) | awk '{printf "%12d  %s\n", $$5, $$NF}' | tee $(VIEW_LOGS)/files.txt

$(VIEW_FILES) views-check test-views-check: private THREADS = $(VIEW_THREADS)

# COPIES
$(VIEWS_DIR)/ballarat.gds: $(BALLARAT_BUILD)/final.gds
	@mkdir -p $(VIEW_LOGS)
	cp $< $@
	$(call view_made,$@)

$(VIEWS_DIR)/ballarat.def: $(BALLARAT_BUILD)/final.gds
	@mkdir -p $(VIEW_LOGS)
	cp $(BALLARAT_BUILD)/final.def $@
	$(call view_made,$@)

# The finish stage's netlist, without supply connections, fill cells or bond pads, as for simulation
$(VIEWS_DIR)/ballarat.v: $(BALLARAT_BUILD)/final.gds
	@mkdir -p $(VIEW_LOGS)
	cp $(ORFS_RESULTS)/6_final.v $@
	$(call view_made,$@)

$(VIEWS_DIR)/ballarat_%.spef: $(BALLARAT_BUILD)/final.gds
	@mkdir -p $(VIEW_LOGS)
	test -n "$(VIEW_SPEF_$*)" || { echo "views: no extraction for the corner $*"; exit 1; }
	cp $(ORFS_RESULTS)/$(VIEW_SPEF_$*) $@
	$(call view_made,$@)

# LEF
$(VIEWS_DIR)/ballarat.lef: $(BALLARAT_BUILD)/final.gds flow/views_lef.tcl
	@mkdir -p $(VIEW_LOGS)
	$(call view_session,flow/views_lef.tcl,$(VIEW_LOGS)/lef.log,$@)
	$(call view_made,$@)

# LIBERTY
# One session a corner, with only that corner's views and SPEF loaded.
$(VIEW_LIBERTY_SDC): $(FUNC_SDC)
	@mkdir -p $(VIEW_WORK)
	sed -E '/^\s*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@ || { rm -f $@; echo "views: $@ still sets a driving cell"; exit 1; }

$(VIEWS_DIR)/ballarat_%.lib: $(VIEWS_DIR)/ballarat_%.spef $(VIEW_LIBERTY_SDC) $(BALLARAT_BUILD)/final.gds flow/views.tcl \
  flow/views_liberty.tcl flow/views_paths.tcl
	$(call view_session,flow/views_liberty.tcl,$(VIEW_LOGS)/liberty_$*.log,$@,VIEW_CORNERS=$* VIEW_SDC=$(VIEW_LIBERTY_SDC))
	$(call view_made,$@)

# SDC
# Written after reading the committed SDC on the final database, so that the file stands alone, with
# propagated clocks and the mean-arrival reference pin resolved.
$(VIEWS_DIR)/ballarat_%.sdc: constraints/ballarat_%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ballarat_$(corner).spef) \
  $(BALLARAT_BUILD)/final.gds flow/views.tcl flow/views_sdc.tcl
	$(call view_session,flow/views_sdc.tcl,$(VIEW_LOGS)/sdc_$*.log,$@,VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC=$< VIEW_OUT=$@)
	$(call view_made,$@)

# READBACK
# The LEF and Liberty models in a fresh session, then each written SDC in a session of each corner alone.
views-check: $(VIEW_FILES) flow/views_check.tcl flow/views_check_sdc.tcl
	$(call view_session,flow/views_check.tcl,$(VIEW_LOGS)/check.log,,VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_RTL=rtl/ballarat.sv VIEW_SDC=$(VIEW_LIBERTY_SDC) VIEW_WORK=$(VIEW_WORK))
	@grep "^figure .*pins\|^figure rtl\|^figure lef\|^figure model_flat\|^views_check" $(VIEW_LOGS)/check.log
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEW_LOGS)/check_sdc_$${mode}_$$corner.log; \
	  $(call view_session,flow/views_check_sdc.tcl,$$log,,VIEW_CORNERS=$$corner VIEW_SDC=$(VIEWS_DIR)/ballarat_$$mode.sdc \
	    VIEW_WRITER_LOG=$(VIEW_LOGS)/sdc_$$mode.log); \
	  grep "^figure" $$log | sed "s/^figure written_/figure $${mode}_/"; done; done

# The readback must refuse a copy of the views with a pin added to the LEF, a pin renamed in the typical
# model, a flat slack moved by 1 ns and a functional SDC with a shorter clk period, and name each fault.
VIEW_BAD := $(BUILD)/views/bad
test-views-check: views-check
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)/views $(VIEW_BAD)/logs
	awk '/^  PIN test_mode$$/ { copy = 1 } copy { spare = spare $$0 "\n" } /^  END test_mode$$/ { copy = 0 } \
	  { print } /^  END test_mode$$/ { gsub(/test_mode/, "spare_input", spare); printf "%s", spare }' \
	  $(VIEWS_DIR)/ballarat.lef > $(VIEW_BAD)/views/ballarat.lef
	sed 's/pin("test_mode")/pin("test_enable")/' $(VIEWS_DIR)/ballarat_typ_1p20V_25C.lib > $(VIEW_BAD)/views/ballarat_typ_1p20V_25C.lib
	cp $(VIEWS_DIR)/ballarat_slow_1p08V_125C.lib $(VIEWS_DIR)/ballarat_fast_1p32V_m40C.lib $(VIEW_BAD)/views/
	cp $(VIEW_LOGS)/liberty_*.log $(VIEW_BAD)/logs/
	awk '/^figure flat_fast_1p32V_m40C_setup_slack_to_mic_sdout_ns / { $$3 += 1 } { print }' \
	  $(VIEW_LOGS)/liberty_fast_1p32V_m40C.log > $(VIEW_BAD)/logs/liberty_fast_1p32V_m40C.log
	BALLARAT_FLOW_DIR=$(CURDIR)/flow VIEWS_DIR=$(VIEW_BAD)/views VIEW_LOGS=$(VIEW_BAD)/logs VIEW_CORNERS="$(VIEW_CORNERS)" \
	  VIEW_RTL=rtl/ballarat.sv VIEW_SDC=$(VIEW_LIBERTY_SDC) VIEW_WORK=$(VIEW_BAD)/work \
	  $(call layout_script,flow/views_check.tcl) > $(VIEW_BAD)/check.log 2>&1; \
	  test $$? -ne 0 || { echo "test-views-check: the bad views were not refused"; exit 1; }
	@for fault in "ballarat.lef has pins that the RTL lacks {spare_input}" \
	  "ballarat_typ_1p20V_25C.lib lacks the RTL ports {test_mode}" \
	  "ballarat_typ_1p20V_25C.lib has pins that the RTL lacks {test_enable}" \
	  "ballarat_fast_1p32V_m40C.lib gives fast_1p32V_m40C_setup_slack_to_mic_sdout_ns"; do \
	  grep -qF "fault: $$fault" $(VIEW_BAD)/check.log || { echo "test-views-check: missed '$$fault'"; exit 1; }; done
	sed 's/-period 11.4280/-period 5.0000/' $(VIEWS_DIR)/ballarat_func.sdc > $(VIEW_BAD)/views/ballarat_func.sdc
	BALLARAT_FLOW_DIR=$(CURDIR)/flow ORFS_RESULTS=$(ORFS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNERS=slow_1p08V_125C \
	  VIEW_SDC=$(VIEW_BAD)/views/ballarat_func.sdc VIEW_WRITER_LOG=$(VIEW_LOGS)/sdc_func.log \
	  $(call layout_script,flow/views_check_sdc.tcl) > $(VIEW_BAD)/check_sdc.log 2>&1; \
	  test $$? -ne 0 || { echo "test-views-check: the SDC with a shorter clk period was not refused"; exit 1; }
	@grep -qF "fault: ballarat_func.sdc gives setup slack" $(VIEW_BAD)/check_sdc.log \
	  || { echo "test-views-check: missed the setup slack of the shorter clk period"; exit 1; }
	@echo "test-views-check: the bad views are refused for each planted fault"
