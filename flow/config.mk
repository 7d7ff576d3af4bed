FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BALLARAT_BUILD ?= $(PROJECT_DIR)/build/ballarat
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME = ballarat
export DESIGN_NICKNAME = ballarat
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ballarat.sv
export SYNTH_NETLIST_FILES = $(BALLARAT_BUILD)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ballarat_func.sdc

# MACROS AND CORNERS
MACROS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist \
         RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# CELLS
# Pads and clock gates are instantiated only, and scan flops and lockup latches come from the scan scripts.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_sdf* sg13g2_dllrq_1
export DONT_BUFFER_PORTS = 1

# Synthesis buffers are removed before placement, and the repair rebuilds what the placement needs.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline, pads and macros come from flow/floorplan.py, which writes these files.
FLOORPLAN_OUT = $(BALLARAT_BUILD)/floorplan
-include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# HOOKS
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/post_macro_place.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/hooks/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_detail_route.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/hooks/post_fillcell.tcl
export BALLARAT_DEF_DIR = $(BALLARAT_BUILD)/def
export BALLARAT_FLOW_DIR = $(FLOW_DIR)

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven placement strings the reset and scan enable nets into chains of a hundred buffers. The
# repair after placement buffers them as trees and mends the data paths instead.
export GPL_TIMING_DRIVEN = 0
export TNS_END_PERCENT = 100


# Settings of the later stages, one file a stage, so that a change restarts the flow from that stage.
include $(FLOW_DIR)/config_cts.mk
include $(FLOW_DIR)/config_route.mk
include $(FLOW_DIR)/config_finish.mk
