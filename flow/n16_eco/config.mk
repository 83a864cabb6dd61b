# Release 2.3 im2c_n16_eco settings

# Release 2.2's settings and build, with the ECO's own folders. The ECO
# starts from release 2.2's routed database and adds register copies, so
# its netlist of record stays release 2.2's synthesis.
include flow/n16_lp/config.mk

# Build folders and sign-off
override FLOW_DIR := build/n16_eco/flow
override CHECKS_DIR := build/n16_eco/checks
override EQ_DIR := build/n16_eco/eq
override PATHS_DIR := build/n16_eco/paths
override REPORTS_DIR := reports/im2c_n16_eco
override SIGNOFF_CONFIG := signoff/im2c_n16_eco.toml
ECO_START_DB := build/n16_lp/flow/12_finish.odb

# Stages after release 2.2's finish
# The copies, a trial route that finds the held wires that shut new pins
# in, the routing with every other wire fixed, the routed layout read back
# from its DEF, and the finish that fills the rows and checks the layout.
override BACK_STAGES := 13_clones 14_probe 15_route 16_restore 12_finish
STAGE_SCRIPT_13_clones := flow/n16_eco/clones.tcl
STAGE_SCRIPT_14_probe := flow/n16_eco/probe.tcl
STAGE_SCRIPT_15_route := flow/n16_eco/route.tcl
STAGE_SCRIPT_16_restore := flow/n16_eco/restore.tcl
STAGE_INPUT_13_clones := $(ECO_START_DB)
STAGE_INPUT_14_probe := $(FLOW_DIR)/13_clones.odb
STAGE_INPUT_15_route := $(FLOW_DIR)/14_probe.odb
STAGE_INPUT_16_restore := $(FLOW_DIR)/15_route.odb
override STAGE_INPUT_12_finish := $(FLOW_DIR)/16_restore.odb
STAGE_SETTINGS_13_clones := FANOUT_LIMIT FILL_CELLS SCAN_ENABLE_FANOUT STITCH_LOG_START STITCH_LOG_START_SUM FAST_LIB_FILES
STAGE_SETTINGS_14_probe := ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ECO_MOVED_LIMIT FAST_LIB_FILES
STAGE_SETTINGS_15_route := RCX_RULES HOLD_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER \
    FILL_CELLS FAST_LIB_FILES
STAGE_SETTINGS_16_restore := FILL_CELLS FAST_LIB_FILES
override COMMON_INPUTS := flow/open.tcl flow/n16_eco/open.tcl $(SDC_FUNC) $(SDC_SHIFT)

# Held wires that the trial route may move to reach the new pins, at most.
# The layout of the capture spacing moves 12 (two clock leaves among them),
# all rerouted with the list and bounded by the ECO's net and arrival checks.
ECO_MOVED_LIMIT := 16
export ECO_MOVED_LIMIT

# Chains of release 2.2, which the copies lengthen
STITCH_LOG_START := build/n16_lp/flow/5_scan_stitch.log
STITCH_LOG_START_SUM = $(firstword $(shell grep '^chain [0-9]*:' $(STITCH_LOG_START) 2>/dev/null | md5sum))
export STITCH_LOG_START

# Project checks, with the ECO's own against release 2.2
override CHECKS := fanout stages scan xcheck utilization timing_model floorplan top-names scan-hold eco-nets eco-arrivals

# Floorplan check on the finished layout against release 2.2's floorplan
override FLOORPLAN_CHECK_DB := $(FLOW_DIR)/12_finish.odb
override FLOORPLAN_CHECK_DEF := $(FLOW_DIR)/12_finish.def
override FLOORPLAN_REFERENCE_DEF := build/n16_lp/flow/2_scan_swap.def

# Files that the level's layout reads, for the stamp of its reports
override LAYOUT_SOURCES += $(sort $(wildcard flow/n16_eco/*))

# Stage targets of the level
.PHONY: clones eco-route
clones: $(FLOW_DIR)/13_clones.odb
eco-route: $(FLOW_DIR)/16_restore.odb

# Commit of the layout, for the stamp of the level's reports
.PHONY: print-layout-commit
print-layout-commit:
	@echo '$(layout_commit)'
