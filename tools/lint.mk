# RTL lint command

# All warnings on, no model built. The RTL sets no time unit while the kit's
# models do, so the RTL gets one to keep the mix out of the report. Warnings
# alone make the exit status 1, so it is kept in $(3).status for the judge.
# $(1) top, $(2) file list, $(3) log
LINT_TOOL := poppy
lint_rtl = $(LINT_TOOL) verilate --lint-only -Wall --timescale 1ns/1ps --top-module $(1) -f $(2) > $(3) 2>&1; echo $$? > $(3).status
