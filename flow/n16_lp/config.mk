# Release 2.1 im2c_n16_lp settings

# Release 2.0's settings, then what release 2.1 changes. Outline, memory
# places, pins, power grid, clock lead and repair margins stay release
# 2.0's. The overrides hold against the later assignments of the Makefile
# and flow/back.mk.
include flow/n16/config.mk

# Design
override RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("build/n16_lp/design.json"))["files"]))' 2>/dev/null)

# Build folders and sign-off
override SYNTH_DIR := build/n16_lp/synth
override FLOW_DIR := build/n16_lp/flow
override CHECKS_DIR := build/n16_lp/checks
override EQ_DIR := build/n16_lp/eq
override PATHS_DIR := build/n16_lp/paths
override REPORTS_DIR := reports/im2c_n16_lp
override SIGNOFF_CONFIG := signoff/im2c_n16_lp.toml

# Clock tree of its own
# Leaves gather up to eight sinks over 100 um. The targets are the tree
# stage's forecast mean register arrivals (slow, fast, ns) that route to
# release 2.0's 1.664/0.672 (clk_dsp) and 0.823/0.343 (clk_ring).
override STAGE_SCRIPT_7_cts := flow/n16_lp/cts.tcl
CTS_LEAF_DIAMETER := 100
CTS_ARRIVAL_TARGETS := clk_dsp 1.627 0.712 clk_ring 0.816 0.354
CTS_ARRIVAL_TOLERANCE := 0.005

# Gated branches
# Each gated branch is balanced to the free-running registers of its clock
# at both corners, aiming within 8 ps at this stage. The bound on the lag
# after routing is 20 ps.
CTS_BRANCH_AIM := 0.008
CTS_BRANCH_LIMIT := 0.020
export CTS_LEAF_DIAMETER CTS_ARRIVAL_TARGETS CTS_ARRIVAL_TOLERANCE CTS_BRANCH_AIM CTS_BRANCH_LIMIT
override STAGE_SETTINGS_7_cts := MACRO_CLOCK_LEAD MACRO_TAP_REACH MACRO_HALO LP_CTS_TOOL_OPTIONS CTS_FORECAST_COMMANDS FAST_LIB_FILES \
    CTS_LEAF_DIAMETER CTS_ARRIVAL_TARGETS CTS_ARRIVAL_TOLERANCE CTS_BRANCH_AIM CTS_BRANCH_LIMIT

# Project checks
override SCAN_BENCH := build/n16_lp/benches/scan_shift_sim.sv
override XCHECK_BENCH := build/n16_lp/benches/xcheck_sim.sv

# Files that the level's layout reads, for the stamp of its reports
override LAYOUT_SOURCES += $(LP_RTL_PATCHES) $(sort $(wildcard flow/n16_lp/*))
