# FUNCTIONAL ECO ON THE ROUTED LAYOUT
# Release 1.2 used this stage on release 1.1's layout (make signoff at commit 7924b1d builds it). Its RTL, bench
# and case changes are now the project's own files. A later ECO on this release's routed layout writes its
# changes as patches eco/*.patch, which the stage applies to a copy of the repository in build/eco/src in name
# order, and gives the start's MD5 (make eco-layout ECO_START_MD5=...), so that the stage starts only from the
# layout that was signed off.
ECO_BUILD := $(CURDIR)/build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-changes eco-patch eco-layout eco-gds eco-frozen-table eco-views eco-picture

eco-source: $(ECO_SOURCE)/.patched

# The copy is patched in a staging folder and then updated in place, so that runs in the copy's own build
# folder survive and files whose content did not change are not rewritten.
ECO_STAGING := $(ECO_BUILD)/staging

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(shell git ls-files 2>/dev/null | grep -v '^eco/')
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING) $(ECO_SOURCE)
	rsync -a --exclude /build --exclude /.git --exclude /.ci ./ $(ECO_STAGING)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(ECO_STAGING) < $$patch || exit 1; done
	rsync -rlpc --delete --exclude /build --exclude /.patched $(ECO_STAGING)/ $(ECO_SOURCE)/
	rm -rf $(ECO_STAGING)
	touch $@

-include tools/eco.mk

# START
# The stage starts from the final layout as make rebuilds it, which must equal the signed-off one.
ECO_START_MD5 ?=
ECO_START_DEF := $(BALLARAT_BUILD)/final.def
ECO_START_ODB := $(ORFS_RESULTS)/6_final.odb

$(ECO_BUILD)/start.ok: $(BALLARAT_BUILD)/finish.done
	@mkdir -p $(ECO_BUILD)
	rm -f $@
	@sum=$$(md5sum < $(ECO_START_DEF) | cut -d' ' -f1); test "$$sum" = "$(ECO_START_MD5)" \
	  || { echo "eco: $(ECO_START_DEF) has MD5 $$sum, not the start's '$(ECO_START_MD5)'"; exit 1; }
	echo "$(ECO_START_MD5)  $(ECO_START_DEF)" > $@

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH := $(ECO_BUILD)/synth

eco-synth: $(ECO_SYNTH)/synth.v

# The layout follows the patched RTL's content only, so that a change of the bench patch rebuilds no layout.
$(ECO_BUILD)/rtl.md5: $(ECO_SOURCE)/.patched
	cd $(ECO_SOURCE) && md5sum rtl/*.sv constraints/ballarat_func.sdc > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/synth.v: $(ECO_BUILD)/rtl.md5 tools/synth.tcl
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	$(call eco_synthesize,$(ECO_SYNTH),$(ECO_SOURCE))
	@grep -h "^cells\|^registers\|^worst" $(ECO_SYNTH)/synth_results.txt

# CHANGED REGISTERS
# The start's synthesis against the patched one, register by register, with registers, clock gates, macros
# and pads as cut points. An undecided point counts as changed.
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CHANGES := $(ECO_BUILD)/changes

eco-changes: $(ECO_CHANGES)/changes.txt

$(ECO_CHANGES)/changes.txt: $(ECO_SYNTH)/synth.v $(BALLARAT_BUILD)/synth.v flow/eco_changes.py flow/eco_netlist.py
	rm -rf $(ECO_CHANGES)
	mkdir -p $(ECO_CHANGES)
	python3 flow/eco_changes.py --lib $(ECO_LIBERTY) --old $(BALLARAT_BUILD)/synth.v --new $(ECO_SYNTH)/synth.v \
	  --work $(ECO_CHANGES) --out $@.part > $(ECO_CHANGES)/changes.log 2>&1 || { cat $(ECO_CHANGES)/changes.log; exit 1; }
	mv $@.part $@
	@cat $(ECO_CHANGES)/changes.log

# PATCH NETLIST
ECO_PATCH := $(ECO_BUILD)/patch

eco-patch: $(ECO_PATCH)/patch.tcl

$(ECO_PATCH)/patch.tcl: $(ECO_CHANGES)/changes.txt $(ORFS_RESULTS)/6_final.v flow/eco_patch.py flow/eco_netlist.py
	rm -rf $(ECO_PATCH)
	mkdir -p $(ECO_PATCH)
	python3 flow/eco_patch.py --lib $(ECO_LIBERTY) --old $(BALLARAT_BUILD)/synth.v --new $(ECO_SYNTH)/synth.v \
	  --changes $< --layout $(ORFS_RESULTS)/6_final.v --work $(ECO_PATCH) --out $@.part --report $(ECO_PATCH)/patch.txt
	mv $@.part $@

# LAYOUT
# The patch on the start's final database, then the timing ECO in each mode, then the final views. Every cell
# of the start keeps its place; see flow/eco_layout.tcl.
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_HOLD_MARGIN := 0.12
ECO_SETUP_MARGIN := 0.85
ECO_SETUP_FLOOR := 0.8
ECO_SETUP_OPTIONS := -sequence sizeup,swap,buffer
ECO_LAYOUT_SCRIPTS := flow/eco_common.tcl flow/extraction.tcl
eco_layout_env = BALLARAT_FLOW_DIR=$(CURDIR)/flow ECO_FILL_CELLS="$(ECO_FILL_CELLS)"

eco-layout: $(ECO_LAYOUT)/final.def

$(ECO_LAYOUT)/patch/patched.odb: $(ECO_BUILD)/start.ok $(ECO_PATCH)/patch.tcl flow/eco_layout.tcl $(ECO_LAYOUT_SCRIPTS)
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_LAYOUT)/patch
	$(eco_layout_env) ECO_INPUT=$(ECO_START_ODB) ECO_SDC=$(FUNC_SDC) ECO_WORK=$(ECO_LAYOUT)/patch \
	  ECO_PATCH=$(ECO_PATCH)/patch.tcl ECO_CHAINS_IN=$(ORFS_REPORTS)/scan_chains.txt ECO_OUTPUT=$@ \
	  $(call layout_script,flow/eco_layout.tcl) > $(ECO_LAYOUT)/patch/layout.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/patch/layout.log; exit 1; }
	@cat $(ECO_LAYOUT)/patch/layout.txt

# $(call eco_timing,INPUT_STAGE,MODE,SDC,SETUP_MARGIN)
eco_timing = rm -rf $(ECO_LAYOUT)/$(2) && mkdir -p $(ECO_LAYOUT)/$(2) && \
  $(eco_layout_env) ECO_INPUT=$(ECO_LAYOUT)/$(1) ECO_SDC=$(3) ECO_WORK=$(ECO_LAYOUT)/$(2) \
  ECO_CREATED=$(dir $(ECO_LAYOUT)/$(1))created.txt ECO_TOUCHED=$(dir $(ECO_LAYOUT)/$(1))touched.txt \
  ECO_OUTPUT=$(ECO_LAYOUT)/$(2)/timed.odb \
  ECO_SETUP_MARGIN=$(4) ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_FILL_PREFIX=eco_fill_$(2)_ \
  $(call layout_script,flow/eco_timing.tcl) > $(ECO_LAYOUT)/$(2)/timing.log 2>&1 \
  || { tail -20 $(ECO_LAYOUT)/$(2)/timing.log; exit 1; }

$(ECO_LAYOUT)/func/timed.odb: $(ECO_LAYOUT)/patch/patched.odb flow/eco_timing.tcl $(FUNC_SDC)
	$(call eco_timing,patch/patched.odb,func,$(FUNC_SDC),$(ECO_SETUP_MARGIN))
	@sed 's/^figure /figure func_/' $(ECO_LAYOUT)/func/timing.txt

$(ECO_LAYOUT)/shift/timed.odb: $(ECO_LAYOUT)/func/timed.odb $(SHIFT_SDC)
	$(call eco_timing,func/timed.odb,shift,$(SHIFT_SDC),)
	@sed 's/^figure /figure shift_/' $(ECO_LAYOUT)/shift/timing.txt

# FINAL VIEWS
# The final DEF, netlist and SPEF at both corners from the functional pass, the routed figures of each mode,
# the chain list for the scan flush, and the figures of every step in eco.txt.
$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/shift/timed.odb flow/eco_finish.tcl flow/stage_report.tcl
	for mode in func shift; do \
	  FINISH_INPUT=$(ECO_LAYOUT)/shift/timed.odb ECO_MODE=$$mode ECO_SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	  ECO_START_FILLERS=$(ECO_LAYOUT)/patch/start_fillers.txt BALLARAT_BUILD=$(ECO_LAYOUT) BALLARAT_FLOW_DIR=$(CURDIR)/flow \
	  $(call layout_script,flow/eco_finish.tcl) > $(ECO_LAYOUT)/finish_$$mode.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/finish_$$mode.log; exit 1; }; done
	cp $(ECO_LAYOUT)/patch/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	{ sed 's/^figure /figure patch_/' $(ECO_PATCH)/patch.txt | grep '^figure'; \
	  sed 's/^figure /figure layout_/' $(ECO_LAYOUT)/patch/layout.txt; \
	  for mode in func shift; do sed "s/^figure /figure $${mode}_eco_/" $(ECO_LAYOUT)/$$mode/timing.txt; done; \
	  for mode in func shift; do sed "s/^figure /figure $${mode}_/" $(ECO_LAYOUT)/routed_$${mode}_timing.txt; done; \
	} > $(ECO_LAYOUT)/eco.txt
	@grep "slack_ns\|cells_\|existing\|rerouted\|violations" $(ECO_LAYOUT)/eco.txt

# GDS
# The flow's merge, seal ring and fill on the ECO's final DEF, from a flow folder of its own.
ECO_ORFS_WORK := $(ECO_BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/ballarat/base
ECO_GDS_DIR := $(ECO_LAYOUT)/gds
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_ORFS_WORK) BALLARAT_BUILD=$(BALLARAT_BUILD) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

eco-gds: $(ECO_LAYOUT)/final.gds

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/config_finish.mk flow/fill.py
	rm -rf $(ECO_ORFS_WORK) $(ECO_GDS_DIR)
	mkdir -p $(ECO_ORFS_RESULTS) $(ECO_ORFS_WORK)/logs/ihp-sg13g2/ballarat/base $(ECO_GDS_DIR)
	cp $(ECO_LAYOUT)/final.def $(ECO_ORFS_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds > $(ECO_GDS_DIR)/merge.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/merge.log; exit 1; }
	set -- $$(sed -n 's/^export DIE_AREA = //p' $(BALLARAT_BUILD)/floorplan/floorplan.mk); \
	  $(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$4 -rd height=$$3 -rd input=$(ECO_ORFS_RESULTS)/6_final.gds -rd output=$(ECO_GDS_DIR)/sealed.gds \
	  > $(ECO_GDS_DIR)/sealring.log 2>&1 || { tail -20 $(ECO_GDS_DIR)/sealring.log; exit 1; }
	pids=""; for job in $(FILL_JOBS); do name=$$(echo $$job | tr : _); \
	  python3 flow/fill.py $(ECO_GDS_DIR)/sealed.gds $$job $(ECO_GDS_DIR)/fill_$$name.gds > $(ECO_GDS_DIR)/fill_$$name.log 2>&1 & \
	  pids="$$pids $$!"; done; \
	  for pid in $$pids; do wait $$pid || { cat $(ECO_GDS_DIR)/fill_*.log; exit 1; }; done
	python3 flow/fill.py --merge $(ECO_GDS_DIR)/sealed.gds $(foreach name,$(FILL_NAMES),$(ECO_GDS_DIR)/fill_$(name).gds) $@
	@tail -qn 1 $(ECO_GDS_DIR)/fill_*.log

# FROZEN TABLE
# The removed cells for the except list of the ECO's [frozen] table, eight names a line. New registers and
# tree cells are listed by their name patterns beside them.
eco-frozen-table: $(ECO_LAYOUT)/final.def
	@{ printf 'except = [\n'; \
	  sort $(ECO_LAYOUT)/patch/removed.txt | awk '{printf "%s\"%s\"", (NR % 8 == 1 ? (NR > 1 ? ",\n  " : "  ") : ", "), $$1} END {print ""}'; \
	  printf ']\n'; }

# HAND-OFF VIEWS
# The views of flow/views.mk on the ECO layout, from a folder laid out as the flow's results.
ECO_VIEWS_SOURCE := $(ECO_BUILD)/views_source
ECO_VIEWS_RESULTS := $(ECO_VIEWS_SOURCE)/orfs/results/ihp-sg13g2/ballarat/base

eco-views: $(ECO_LAYOUT)/final.gds
	rm -rf $(ECO_VIEWS_SOURCE)
	mkdir -p $(ECO_VIEWS_RESULTS)
	ln -s $(ECO_LAYOUT)/final.gds $(ECO_VIEWS_SOURCE)/final.gds
	ln -s $(ECO_LAYOUT)/final.def $(ECO_VIEWS_SOURCE)/final.def
	ln -s $(ECO_LAYOUT)/final.odb $(ECO_VIEWS_RESULTS)/6_final.odb
	ln -s $(ECO_LAYOUT)/final.v $(ECO_VIEWS_RESULTS)/6_final.v
	for corner in "" _slow _fast; do ln -s $(ECO_LAYOUT)/final$$corner.spef $(ECO_VIEWS_RESULTS)/6_final$$corner.spef; done
	$(MAKE) --no-print-directory views BALLARAT_BUILD=$(ECO_VIEWS_SOURCE) -o $(ECO_VIEWS_SOURCE)/final.gds

# LAYOUT PICTURE
# The ECO's final GDS as flow/flow.mk draws the base layout's.
eco-picture: $(ECO_LAYOUT)/final.gds
	GDS=$< LYP=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp PNG=$(ECO_LAYOUT)/layout.png WIDTH=1400 HEIGHT=520 \
	  python3 flow/layout_picture.py
