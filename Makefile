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
# Release 1.3, built from RTL: the whole sign-off, the project's own scripts, then the kit's extra DRC rules
# through a configuration of their own. Every part runs even when another fails, and any failure fails the
# target. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
# The extra rules run after the whole sign-off, not beside it: side by side the two took more than this
# machine's 47 GB, and the kernel stopped the whole sign-off twice, at 19 and 35 GB (run 034).
SIGNOFF_ARGS ?=
EXTRA_SIGNOFF_CONFIG := signoff/ballarat_extra.toml
EXTRA_SIGNOFF_THREADS ?= 8
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	/usr/bin/time -f "extra rules: %e s" signoff run $(EXTRA_SIGNOFF_CONFIG) --only drc -j $(EXTRA_SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/extra || status=1; \
	exit $$status

# The extra DRC rules alone, on the layout that make builds
signoff-extra: gds
	signoff run $(EXTRA_SIGNOFF_CONFIG) --only drc -j $(EXTRA_SIGNOFF_THREADS) --out $(BUILD)/signoff/extra

clean:
	rm -rf $(BUILD)/*
