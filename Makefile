SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/ballarat.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci model-check unit bench-signoff eco-bench signoff signoff-extra signoff-1.3 signoff-1.3-extra eco-scripts test-measure clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include model/model.mk
-include tb/tb.mk
-include $(wildcard tests/unit/*.mk)
-include scripts/scripts.mk
-include eco/eco.mk

# CI
# The model, release 1.4's patched copy (unit benches, bench, coverage, mutants) and release 1.3's flow through
# placement, which the change keeps. Release 1.3's own unit benches and bench are make unit and bench-signoff.
ci: model-check eco-bench test-measure flow-ci

model-check: model-test

unit: $(UNIT_TARGETS)

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# Release 1.4's patched copy: its unit benches, then the top-level bench, its coverage and its mutants.
eco-bench: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) unit
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/eco_bench

# SIGN-OFF
# Release 1.4: release 1.3's layout rebuilt from RTL and checked by its final DEF's MD5, the metal-only change on
# it, the whole sign-off of the change, and the project's scripts in the patched copy on the change's layout.
# Every part runs even when another fails, and any failure fails the target. Each part's time and peak memory
# go to build/release_parts.tsv. SIGNOFF_ARGS=--record renews runs/signoff.csv. The kit's extra DRC rules on
# the same GDS are make signoff-extra, run after this target from the same checkout: the two do not fit in
# this machine's memory side by side, and their front-end part alone runs for hours (run 035).
SIGNOFF_ARGS ?=
ECO_SIGNOFF_CONFIG := signoff/ballarat_eco.toml
ECO_EXTRA_CONFIG := signoff/ballarat_eco_extra.toml
EXTRA_SIGNOFF_CONFIG := signoff/ballarat_extra.toml
EXTRA_SIGNOFF_THREADS ?= 8
PARTS := $(BUILD)/release_parts.tsv
measure = python3 scripts/measure.py --table $(PARTS) --part $(1) --
signoff:
	status=0; \
	$(call measure,release_1_3_layout) $(MAKE) --no-print-directory gds || status=1; \
	$(call measure,eco_layout) $(MAKE) --no-print-directory eco-source eco-gds eco-synth || status=1; \
	$(call measure,whole_signoff) signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/eco || status=1; \
	$(call measure,project_scripts) $(MAKE) --no-print-directory eco-scripts || status=1; \
	exit $$status

# The kit's extra DRC rules on the change's GDS, as make builds it. The build and the rules are measured
# apart; build/extra_parts.tsv gets each deck's first and last sighting and peak, and the machine's largest
# use while the rules ran. On this die the sign-off runs four decks at once and the density rules beside
# them; in run 037 (-j 8) their peaks added to 27.3 GB at most, and the sign-off's own process to 5 to 7 GB
# more, which leaves side work about 5 GB under 40 GB until the short decks have ended.
signoff-extra:
	$(call measure,extra_rules_layout) $(MAKE) --no-print-directory eco-source eco-gds
	python3 scripts/measure.py --table $(PARTS) --part extra_rules --subparts $(BUILD)/extra_parts.tsv -- \
	  signoff run $(ECO_EXTRA_CONFIG) --only drc -j $(EXTRA_SIGNOFF_THREADS) --out $(BUILD)/signoff/eco_extra

# The project's scripts run in the patched copy, whose bench gives the revision script its ID, on the change's
# layout, with the table of used spares, and the front-end layers held to release 1.3's GDS. They extract
# their own SPEF from the final DEF, as on release 1.3's layout, where the flow leaves no final.spef.
eco-scripts: eco-source
	status=0; \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) signoff-scripts $(eco_scripts_settings) || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) front_end_same $(eco_scripts_settings) || status=1; \
	exit $$status
eco_scripts_settings = SCRIPTS_LAYOUT=$(ECO_LAYOUT) SCRIPTS_CHAINS=$(ECO_LAYOUT)/scan_chains.txt \
  SCRIPTS_SPEF='$$(SCRIPTS_BUILD)/$$(SCRIPTS_TAG)/extracted.spef' \
  SPARES_USED=$(CURDIR)/$(ECO_SPARES_USED) FRONT_END_REFERENCE=$(BALLARAT_BUILD)/final.gds \
  FRONT_END_GDS=$(ECO_LAYOUT)/final.gds SCRIPTS_SIGNOFF_OUT=$(CURDIR)/$(BUILD)/signoff/eco \
  BUS_PLAN_SPEF=$(CURDIR)/$(BUILD)/signoff/eco/parasitics/slow_1p08V_125C.spef

# Release 1.3 on its own layout, as its release run judged it
signoff-1.3: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

signoff-1.3-extra: gds
	signoff run $(EXTRA_SIGNOFF_CONFIG) --only drc -j $(EXTRA_SIGNOFF_THREADS) --out $(BUILD)/signoff/extra

# The measuring wrapper keeps a command's exit status and refuses a call without a command.
test-measure:
	rm -f $(BUILD)/test_measure.tsv
	if python3 scripts/measure.py --table $(BUILD)/test_measure.tsv --part empty --; then \
	  echo "test-measure: a call without a command passed"; exit 1; fi
	python3 scripts/measure.py --table $(BUILD)/test_measure.tsv --part failing -- \
	  python3 -c "import time; block = bytearray(300 << 20); time.sleep(5); raise SystemExit(3)"; \
	  test $$? -eq 3 || { echo "test-measure: the command's exit status was lost"; exit 1; }
	awk -F'\t' '$$1 == "failing" && $$3 >= 0.2 && $$4 == 3 {found = 1} END {exit !found}' $(BUILD)/test_measure.tsv \
	  || { echo "test-measure: the table lacks the part's peak or status"; exit 1; }
	python3 scripts/measure.py --table $(BUILD)/test_measure.tsv --part decks --subparts $(BUILD)/test_subparts.tsv -- \
	  python3 -c "import time; block = bytearray(300 << 20); time.sleep(5)" -r deck.drc
	awk -F'\t' '$$1 == "deck.drc" && $$5 >= 0.2 {found = 1} END {exit !found}' $(BUILD)/test_subparts.tsv \
	  || { echo "test-measure: the subpart table lacks the deck or its peak"; exit 1; }
	@echo "test-measure: PASS"

clean:
	rm -rf $(BUILD)/*
