SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/ballarat.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci model-check unit bench-signoff signoff signoff-extra test-measure clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include model/model.mk
-include tb/tb.mk
-include $(wildcard tests/unit/*.mk)
-include scripts/scripts.mk

# CI
# The model, every unit testbench, the top-level bench with its coverage and mutants, the measuring wrapper,
# and the flow through placement with the floorplan check, equivalence and the early sign-off.
ci: model-check unit bench-signoff test-measure flow-ci

model-check: model-test

unit: $(UNIT_TARGETS)

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# SIGN-OFF
# The layout from RTL to GDS, its whole sign-off and the project's scripts. Every part runs even when another
# fails, and any failure fails the target. Each part's time and peak memory go to build/release_parts.tsv.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. The kit's extra DRC rules on the same GDS are make
# signoff-extra, run after this target from the same checkout, since the two do not fit in this machine's
# memory side by side.
SIGNOFF_ARGS ?=
EXTRA_SIGNOFF_CONFIG := signoff/ballarat_extra.toml
EXTRA_SIGNOFF_THREADS ?= 8
PARTS := $(BUILD)/release_parts.tsv
measure = python3 scripts/measure.py --table $(PARTS) --part $(1) --
signoff:
	status=0; \
	$(call measure,layout) $(MAKE) --no-print-directory gds || status=1; \
	$(call measure,whole_signoff) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/full || status=1; \
	$(call measure,project_scripts) $(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# The kit's extra DRC rules on the GDS, as make builds it. The build and the rules are measured apart;
# build/extra_parts.tsv gets each deck's first and last sighting and peak, and the machine's largest use while
# the rules ran. On this die the sign-off runs four decks at once and the density rules beside them, whose
# peaks added to 26.5 GB at most in run 038.
signoff-extra:
	$(call measure,extra_rules_layout) $(MAKE) --no-print-directory gds
	python3 scripts/measure.py --table $(PARTS) --part extra_rules --subparts $(BUILD)/extra_parts.tsv -- \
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
