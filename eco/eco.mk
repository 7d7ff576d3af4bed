# METAL-ONLY ECO ON THE ROUTED LAYOUT
# Release 1.4 is a metal-only change on release 1.3's routed layout: every cell stays, in its place and with its
# type, and only metal and via connections change. The RTL, bench and case changes are patches eco/*.patch,
# which the stage applies to a copy of the repository in build/eco/src in name order, so that make still
# rebuilds release 1.3 from the committed files. The stage starts only from release 1.3's final DEF, checked by
# its MD5. Release 1.2's stage, which added cells, is at commit 7924b1d.
ECO_BUILD := $(CURDIR)/build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-spares eco-layout eco-gds eco-views eco-picture

eco-source: $(ECO_SOURCE)/.patched $(ECO_BUILD)/design.json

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

# The copy's design description for the sign-off, with the copy's RTL, bench and cases
$(ECO_BUILD)/design.json: $(ECO_SOURCE)/.patched flow/eco_design.py
	python3 flow/eco_design.py $(ECO_SOURCE)/design.json build/eco/src/ $@

-include tools/eco.mk

# START
# The stage starts from the final layout as make rebuilds it, which must equal the signed-off one: release
# 1.3's, run 034.
ECO_START_MD5 ?= 0ee8bf521bdcf5229040a727ae1801e9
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

# SPARE MAP
# The change as gates (eco/spares.txt) onto free spare cells of the nearest groups, with the start's nets and
# places. The mapper's table of used spares must equal the committed eco/spares_used.txt, which the spare
# script reads.
ECO_SPARES := $(ECO_BUILD)/spares
ECO_CHANGE := eco/spares.txt
ECO_SPARES_USED := eco/spares_used.txt

eco-spares: $(ECO_SPARES)/edits.tcl

$(ECO_SPARES)/edits.tcl: $(ECO_BUILD)/start.ok $(ECO_CHANGE) $(ECO_SPARES_USED) flow/eco_spares.py flow/eco_netlist.py
	rm -rf $(ECO_SPARES)
	mkdir -p $(ECO_SPARES)
	PYTHONPATH=flow python3 flow/eco_spares.py --change $(ECO_CHANGE) --def $(ECO_START_DEF) \
	  --netlist $(ORFS_RESULTS)/6_final.v --tcl $@.part --table $(ECO_SPARES)/spares_used.txt \
	  --report $(ECO_SPARES)/spares.txt
	diff $(ECO_SPARES)/spares_used.txt $(ECO_SPARES_USED) \
	  || { echo "eco: $(ECO_SPARES_USED) is not the mapper's table; copy $(ECO_SPARES)/spares_used.txt"; exit 1; }
	mv $@.part $@

# LAYOUT
# The edits on the start's final database, with dont_touch lifted per cell and net and set again, and only the
# touched nets routed again. No repair runs, since none may add or resize a cell.
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_METAL := $(ECO_LAYOUT)/metal

eco-layout: $(ECO_LAYOUT)/final.def

$(ECO_METAL)/metal.odb: $(ECO_SPARES)/edits.tcl flow/eco_metal.tcl flow/fastroute.tcl $(FUNC_SDC)
	rm -rf $(ECO_LAYOUT)
	mkdir -p $(ECO_METAL)
	BALLARAT_FLOW_DIR=$(CURDIR)/flow ECO_INPUT=$(ECO_START_ODB) ECO_SDC=$(FUNC_SDC) ECO_WORK=$(ECO_METAL) \
	  ECO_EDITS=$< ECO_OUTPUT=$@ MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	  $(call layout_script,flow/eco_metal.tcl) > $(ECO_METAL)/layout.log 2>&1 \
	  || { tail -20 $(ECO_METAL)/layout.log; exit 1; }
	@cat $(ECO_METAL)/layout.txt

# FINAL VIEWS
# The final DEF, netlist and SPEF at both corners from the functional pass, the routed figures of each mode,
# the chain list for the scan flush (the chains are the start's), and the figures of every step in eco.txt.
$(ECO_LAYOUT)/final.def: $(ECO_METAL)/metal.odb flow/eco_finish.tcl flow/stage_report.tcl flow/extraction.tcl
	for mode in func shift; do \
	  FINISH_INPUT=$(ECO_METAL)/metal.odb ECO_MODE=$$mode ECO_SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) \
	  ECO_START_FILLERS=$(ECO_METAL)/start_fillers.txt BALLARAT_BUILD=$(ECO_LAYOUT) BALLARAT_FLOW_DIR=$(CURDIR)/flow \
	  $(call layout_script,flow/eco_finish.tcl) > $(ECO_LAYOUT)/finish_$$mode.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/finish_$$mode.log; exit 1; }; done
	cp $(ORFS_REPORTS)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	{ grep '^figure' $(ECO_SPARES)/spares.txt | sed 's/^figure /figure spares_/'; \
	  sed 's/^figure /figure layout_/' $(ECO_METAL)/layout.txt; \
	  for mode in func shift; do sed "s/^figure /figure $${mode}_/" $(ECO_LAYOUT)/routed_$${mode}_timing.txt; done; \
	} > $(ECO_LAYOUT)/eco.txt
	@grep "slack_ns\|cells_\|dont_touch\|rerouted\|violations" $(ECO_LAYOUT)/eco.txt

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
