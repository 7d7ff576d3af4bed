# TEAM TOOLS
# Synthesis is gatesyn, layout is laypnr (OpenROAD's commands under the flow scripts), equivalence is eqcheck.
# flow/flow.mk calls them only through the variables below.
THREADS ?= 6
SYNTH_LOG_SCRIPT := $(CURDIR)/tools/synth.tcl

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_LOG_SCRIPT) $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# Reference for the equivalence check: the RTL as word-level cells, scan outputs off.
# $(call equivalence_reference,OUT_FILE,RTL_FILES)
equivalence_reference = gatesyn ref --top ballarat $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
  --remove-port 'scan_out[0]' --remove-port 'scan_out[1]' --threads $(THREADS) -o $(1) $(2)

# LAYOUT
LAYOUT_EXE := $(shell command -v laypnr)
# $(call layout_script,SCRIPT) runs a Tcl script in the layout tool and exits.
layout_script = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit $(1)

# EQUIVALENCE
# $(call equivalence_check,JOB_FILE,FOLDER) runs in the real folder, inputs one folder below.
equivalence_check = cd $(2) && eqcheck --config $(1)
