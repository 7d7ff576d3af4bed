SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/ballarat.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci model-check unit bench-signoff signoff signoff-extra clean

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
ci: model-check unit bench-signoff flow-ci

model-check: model-test

unit: $(UNIT_TARGETS)

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# SIGN-OFF
# Release 1.3, built from RTL: the whole sign-off, the kit's extra DRC rules beside it through a configuration of
# their own, then the project's own scripts. Every part runs even when another fails, and any failure fails the
# target. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
EXTRA_SIGNOFF_CONFIG := signoff/ballarat_extra.toml
EXTRA_SIGNOFF_THREADS ?= 6
signoff: gds
	status=0; \
	( /usr/bin/time -f "extra rules: %e s" signoff run $(EXTRA_SIGNOFF_CONFIG) --only drc -j $(EXTRA_SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/extra > $(BUILD)/signoff_extra.log 2>&1 ) & extra=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	wait $$extra || status=1; cat $(BUILD)/signoff_extra.log; \
	exit $$status

# The extra DRC rules alone, on the layout that make builds
signoff-extra: gds
	signoff run $(EXTRA_SIGNOFF_CONFIG) --only drc -j $(EXTRA_SIGNOFF_THREADS) --out $(BUILD)/signoff/extra

clean:
	rm -rf $(BUILD)/*
