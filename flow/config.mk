# Flow settings

# Design
DESIGN_TOP := im2c
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Kit views, found where the sign-off finds them
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
kit_view = $(firstword $(wildcard $(SRAM_DIR)/$(1) $(PLATFORM_DIR)/$(1)))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(call kit_view,lef/$(m).lef))
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach m,$(MACROS),$(call kit_view,lib/$(m)_slow_1p08V_125C.lib))
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach m,$(MACROS),$(call kit_view,lib/$(m)_fast_1p32V_m55C.lib))
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# Synthesis
# Scan flops come in at the floorplan and clock gates only from the RTL.
# Tri-state drivers and the probe cell have no place in this block.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# Floorplan
CORE_UTILIZATION := 53
# Core outline fixed at RTL freeze (RTL of commit a4cee6a), where cells with
# scan flops and macros fill 53 % of it; empty sizes it from the utilization
CORE_WIDTH := 2239.68
CORE_HEIGHT := 1402.38
CORE_ASPECT := 1.6
CORE_MARGIN := 10
MACRO_HALO := 20
PLACE_SITE := CoreSite
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal5
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal2
PIN_SPAN_MID_HEIGHT := 200

# Pins on the shapes of the released layout, which the chip has integrated
FLOORPLAN_BASE := flow/floorplan.tcl
FLOORPLAN_BASE_SUM = $(firstword $(shell md5sum $(FLOORPLAN_BASE)))
PIN_SHAPES := flow/pin_shapes.txt
PIN_SHAPES_SUM = $(firstword $(shell md5sum $(PIN_SHAPES)))
export FLOORPLAN_BASE PIN_SHAPES

# Scan
SCAN_FLOP_MAP := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_CHAINS_DSP := 7
SCAN_CHAINS_RING := 1
SYNC_FIRST_STAGE := *sync*.meta*
SCAN_ENABLE_BUFFER := sg13g2_buf_4
SCAN_ENABLE_FANOUT := 8

# Power grid
GRID_FOLLOWPIN_WIDTH := 0.44
GRID_STRAP_WIDTH := 2.2
GRID_STRAP_PITCH := 75.6
GRID_STRAP_OFFSET := 13.6
GRID_MACRO_STRAP_WIDTH := 2.0
GRID_MACRO_STRAP_PITCH := 20.0

# Placement
PLACE_DENSITY := 0.60
PLACE_SEED := 1
