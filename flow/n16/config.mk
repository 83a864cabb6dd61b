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
# Sized from the utilization until the derivative's RTL freeze
override CORE_WIDTH :=
override CORE_HEIGHT :=

# Project checks
override SCAN_BENCH := build/n16/benches/scan_shift_sim.sv
override XCHECK_BENCH := build/n16/benches/xcheck_sim.sv
override CHECKS := fanout stages scan xcheck utilization timing_model floorplan top-names
