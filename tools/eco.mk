# TOOLS OF THE ECO STAGE
# Synthesis of the patched copy with the project's script, in the copy's folder so that file names match the
# start's netlist.
# $(call eco_synthesize,OUT_DIR,SOURCE_DIR)
eco_synthesize = cd $(2) && SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_LOG_SCRIPT) $(1) constraints/ballarat_func.sdc \
  $$(ls rtl/*.sv | sort) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
