# FINISH
export USE_FILL = 0

# GDS
# The SRAMs' layouts join the cells', pads' and bond pads' in the merge.
export ADDITIONAL_GDS += $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
