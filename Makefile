SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/ballarat.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci model-check unit bench-signoff signoff clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include model/model.mk
-include tb/tb.mk
-include $(wildcard tests/unit/*.mk)
-include scripts/scripts.mk

# CI
ci: model-check unit bench-signoff flow-ci

model-check: model-test

unit: $(UNIT_TARGETS)

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# SIGN-OFF
# The project's own scripts run even when the command fails, and either failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
