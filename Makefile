SHELL := /bin/bash
BUILD := build
SIGNOFF_CONFIG := signoff/ballarat.toml
SIGNOFF_THREADS ?= 8

.PHONY: all ci model-check unit bench-signoff eco-bench signoff signoff-1.1 eco-scripts clean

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
ci: model-check unit bench-signoff eco-bench flow-ci

model-check: model-test

unit: $(UNIT_TARGETS)

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

# Release 1.2's patched copy: its unit benches, then the top-level bench and its coverage. Its mutants
# run with the ECO's whole sign-off, since both mutant runs together would take CI past its time.
eco-bench: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) unit
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/eco_bench

# SIGN-OFF
# The project's own scripts run even when the command fails, and either failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
# The release is 1.2: release 1.1's layout rebuilt from the frozen files, the ECO on it, the ECO's whole
# sign-off, and the project's scripts run in the patched copy on the ECO's layout.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_CONFIG := signoff/ballarat_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco
signoff: eco-gds
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-scripts || status=1; \
	exit $$status

# The scripts extract their own SPEF from the final DEF, as they did on release 1.1's layout, where the flow
# left no final.spef beside final.def.
eco-scripts: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) signoff-scripts SCRIPTS_LAYOUT=$(ECO_BUILD)/layout \
	  SCRIPTS_CHAINS=$(ECO_BUILD)/layout/scan_chains.txt SCRIPTS_SPEF=$(ECO_SOURCE)/build/scripts/final/extracted.spef \
	  BUS_PLAN_SPEF=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

# Release 1.1 on its own layout
signoff-1.1: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
