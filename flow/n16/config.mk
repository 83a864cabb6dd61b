# Derivative im2c_n16 settings

# Release 1.0's settings, then what the derivative changes. The overrides
# hold against the later assignments of the Makefile and flow/back.mk.
include flow/config.mk

# Design
override DESIGN_TOP := im2c_n16
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("build/n16/design.json"))["files"]))' 2>/dev/null)

# Build folders and sign-off
override SYNTH_DIR := build/n16/synth
override FLOW_DIR := build/n16/flow
override CHECKS_DIR := build/n16/checks
override EQ_DIR := build/n16/eq
override PATHS_DIR := build/n16/paths
override REPORTS_DIR := reports/im2c_n16
override SIGNOFF_CONFIG := signoff/im2c_n16.toml

# Floorplan
# Core outline fixed at the derivative's RTL freeze, where 1.4828 mm2 of
# cells with scan flops and 0.3362 mm2 of macros fill 53 % of it
override CORE_WIDTH := 2343.84
override CORE_HEIGHT := 1466.64

# The floorplan keeps release 1.0's pin order on every edge, and then puts
# every pin on release 2.0's routed shape
override STAGE_SCRIPT_1_floorplan := flow/floorplan_pins.tcl
override FLOORPLAN_BASE := flow/n16/floorplan.tcl
override PIN_SHAPES := flow/n16/pin_shapes.txt
PIN_ORDER := flow/n16/pin_order.txt
PIN_ORDER_SUM := $(firstword $(shell md5sum $(PIN_ORDER)))
override STAGE_SETTINGS_1_floorplan := CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO PLACE_SITE \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_SPAN_MID_HEIGHT SCAN_FLOP_MAP PIN_ORDER PIN_ORDER_SUM \
    FLOORPLAN_BASE FLOORPLAN_BASE_SUM PIN_SHAPES PIN_SHAPES_SUM
export PIN_ORDER

# Clock tree: the memory taps print every candidate net with the lead it gives
override STAGE_SCRIPT_7_cts := flow/n16/cts.tcl

# Project checks
override SCAN_BENCH := build/n16/benches/scan_shift_sim.sv
override XCHECK_BENCH := build/n16/benches/xcheck_sim.sv
override CHECKS := fanout stages scan xcheck utilization timing_model floorplan top-names scan-hold

# Timing repair: scan hops short of hold get a branch of their own first
override STAGE_SCRIPT_8_repair_timing := flow/n16/repair_timing.tcl

# Files that the derivative's layout reads, for the stamp of its reports
override LAYOUT_SOURCES = rtl eco/mbist/1-rtl.patch eco/mbist2/1-rtl.patch derivative/n16/1-rtl.patch $(SDC_FUNC) $(SDC_SHIFT) \
    tools/synth.tcl tools/tools.mk flow/config.mk flow/back.mk flow/open.tcl flow/n16/config.mk $(PIN_ORDER) \
    $(foreach s,$(STAGES) $(BACK_STAGES),$(STAGE_SCRIPT_$(s)))

# Hand-off views: timing views in scan shift mode as well (flow/views.mk)
SHIFT_VIEWS := yes
