# TEAM TOOLS
THREADS ?= 6
SYNTH_LOG_SCRIPT := $(CURDIR)/tools/synth.tcl

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_LOG_SCRIPT) $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# Reference for the equivalence check: the RTL as word-level cells, scan outputs off.
# $(call equivalence_reference,OUT_FILE,RTL_FILES)
equivalence_reference = gatesyn ref --top ballarat $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
  --remove-port scan_out --threads $(THREADS) -o $(1) $(2)

# LAYOUT
LAYOUT_EXE := $(shell command -v laypnr)
# $(call layout_script,SCRIPT) runs a Tcl script in the layout tool and exits.
layout_script = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit $(1)
# The hold repair of flow/eco_hold.tcl, with laypnr's own options.
ECO_HOLD_REPAIR := $(CURDIR)/tools/hold_repair.tcl

# EQUIVALENCE
# $(call equivalence_check,FOLDER) with reference/, netlist/ and stages/ one level down in FOLDER
# eqcheck needs the real folder, not a link. Every clock is listed, so the control rule is off and glitches
# and crossings stay unchecked here. The crossings have their own check at sign-off.
# The spare flops, which placement adds with their inputs tied and outputs open, stand in the netlist with no
# counterpart in the RTL and nothing reading them. In mode replace with free registers eqcheck compares only
# the outputs and box pins, so it lets them stand without an option and counts them among the candidate's
# registers. unread: spare is not set, since eqcheck refuses it without a reset in the job (bad-configuration),
# and a reset would narrow the claim to the states after it.
equivalence_check = cd $$(realpath $(1)) && { \
  echo "input_paths:"; \
  echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"; \
  echo "  - ['netlist/placed.v', 'reference/reference.v.boxes']"; \
  echo "verilog_design1_top: 'ballarat'"; \
  echo "verilog_design2_top: 'ballarat'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(patsubst $(1)/%,%,$(EQUIVALENCE_LIBS))))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, mic_bclk, ref_bclk, spi_sclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['stages']"; \
  echo "budget_wall_s: 1200"; \
  echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  } > job.yaml && eqcheck --config job.yaml
space := $(subst ,, )
comma := ,

.PHONY: eqcheck
eqcheck: equivalence
