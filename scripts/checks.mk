# Project checks beside the sign-off command

CHECKS_DIR := build/checks

# Layouts under check: the placed database until the routed one exists
CHECK_DB ?= $(FLOW_DIR)/6_place_detail.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/2_scan_swap.odb
CHECK_SPEF ?=
STITCH_LOG ?= $(FLOW_DIR)/5_scan_stitch.log

# Design under check: release 1.0 unless a caller names another. These are
# the checks' own names, so that naming another design never changes the
# inputs of the release's synthesis and layout stages.
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_FINAL_DB ?= $(FINAL_DB)
CHECK_VIEW_DIR ?= $(VIEW_DIR)
SCAN_BENCH ?= scripts/scan_shift_sim.sv
XCHECK_BENCH ?= scripts/xcheck_sim.sv

# Targets of the requirements
FANOUT_LIMIT := 24
STAGE_SPREAD := 1.5
UTILIZATION_TARGET := 53
ASPECT_TARGET := 1.6

# Pipelines of the stage report, by label and instance pattern
# The cancel path has no instance of its own and is found from the ports.
PIPELINES := lane0 *u_lane0 lane1 *u_lane1 reciprocal *u_recip* replica *u_replica* cancel -

# Kit simulation models
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_MEMORY_MODELS := $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v) \
                     $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

export CHECK_SPEF FANOUT_LIMIT STAGE_SPREAD UTILIZATION_TARGET ASPECT_TARGET PIPELINES
export SCAN_CHAINS_DSP SCAN_CHAINS_RING RC_FILE

CHECKS := fanout stages scan xcheck utilization timing_model
.PHONY: checks test-checks $(foreach c,$(CHECKS),check-$(c) test-check-$(c))

$(CHECKS_DIR):
	mkdir -p $@

# Commit of the layout under check: the last one that changed a file that
# its stages read (RTL, constraints, the synthesis script, the tool include,
# the flow settings and the stage scripts), marked dirty where one differs
# from it. Commits of any other file keep the stamp, so a release run renews
# the reports unchanged. The Makefile's rules only pass these files on.
LAYOUT_SOURCES = $(RTL_FILES) $(SDC_FUNC) $(SDC_SHIFT) tools/synth.tcl tools/tools.mk flow/config.mk flow/back.mk flow/open.tcl \
    $(foreach s,$(STAGES) $(BACK_STAGES),$(STAGE_SCRIPT_$(s)))
layout_commit = $(shell git log -1 --format=%h -- $(LAYOUT_SOURCES) 2>/dev/null)$(shell git diff --quiet HEAD -- $(LAYOUT_SOURCES) 2>/dev/null || echo -dirty)

# Delivered reports, renewed only from the finished layout
# $(1) report, $(2) delivered name, $(3) reason to keep the delivered copy
REPORTS_DIR := reports
not_finished = $(if $(filter $(abspath $(CHECK_FINAL_DB)),$(abspath $(CHECK_DB))),,$(CHECK_DB) is not the finished layout)
deliver = if [ -n '$(3)' ]; then echo "$(REPORTS_DIR)/$(2) not renewed: $(3)"; \
    elif [ -f $(1) ]; then mkdir -p $(REPORTS_DIR) && cp $(1) $(REPORTS_DIR)/$(2) && echo "renewed $(REPORTS_DIR)/$(2)"; \
    else echo "$(REPORTS_DIR)/$(2) not renewed: no report written"; false; fi

# Print a check's verdict from its log, failing where the log has none
# $(1) log, $(2) verdict word
# A failed layout run prints the end of its log, verdict included.
show_verdict = grep -E '^$(2) (PASS|FAIL)' $(1) | tail -1 | grep . || { echo "$(2) FAIL no verdict in $(1)"; exit 2; }

# Print the verdict and pass only on PASS
judge = { $(call show_verdict,$(1),$(2)); } | tee $(1).verdict; grep -q '^$(2) PASS' $(1).verdict

# Stop where no simulator command is set
need_simulator = test -n '$(value simulate)' || { echo "$(1) FAIL cannot run: no simulate command in the tool include"; exit 2; }

# Fanout of every register
check-fanout: $(CHECK_DB) | $(CHECKS_DIR)
	@echo "fanout report on $<"
	@rm -f $(CHECKS_DIR)/fanout.rpt
	@status=0; (CHECK_INPUT=$< CHECK_REPORT=$(CHECKS_DIR)/fanout.rpt CHECK_TARGET=$@ CHECK_COMMIT='$(layout_commit)' RTL_FILES='$(CHECK_RTL_FILES)' \
	    $(call run_layout,scripts/fanout_report.tcl,$(CHECKS_DIR)/fanout.log)) || status=1; \
	    $(call deliver,$(CHECKS_DIR)/fanout.rpt,fanout.rpt,$(not_finished)) || status=1; exit $$status
	@sed -n '/^top ten/,/^FANOUT/{/^FANOUT/!p}' $(CHECKS_DIR)/fanout.log
	@$(call judge,$(CHECKS_DIR)/fanout.log,FANOUT)

# Stage balance of the pipelines
check-stages: $(CHECK_DB) | $(CHECKS_DIR)
	@echo "stage report on $< $(if $(CHECK_SPEF),with $(CHECK_SPEF),with estimated parasitics)"
	@rm -f $(CHECKS_DIR)/stages.rpt
	@status=0; (CHECK_INPUT=$< CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(CHECKS_DIR)/stages.rpt CHECK_TARGET=$@ CHECK_COMMIT='$(layout_commit)' \
	    $(call run_layout,scripts/stage_report.tcl,$(CHECKS_DIR)/stages.log)) || status=1; \
	    $(call deliver,$(CHECKS_DIR)/stages.rpt,stages.rpt,$(or $(not_finished),$(if $(CHECK_SPEF),,no extracted parasitics))) || status=1; exit $$status
	@grep -E '^  ' $(CHECKS_DIR)/stages.log
	@$(call judge,$(CHECKS_DIR)/stages.log,STAGES)

# Scan shift through every chain of the stitched netlist
check-scan: $(CHECK_DB) $(SCAN_BENCH) | $(CHECKS_DIR)
	@$(call need_simulator,SCAN)
	@echo "tracing the scan chains of $<"
	@(CHECK_INPUT=$< CHAIN_FILE=$(CHECKS_DIR)/scan_chains.hex NETLIST_OUTPUT=$(CHECKS_DIR)/scan_netlist.v STITCH_LOG=$(STITCH_LOG) \
	    $(call run_layout,scripts/scan_shift_sim.tcl,$(CHECKS_DIR)/scan_trace.log)) || exit 1
	@grep -E '^chain [0-9]+:' $(CHECKS_DIR)/scan_trace.log
	@printf '%s\n' $(SCAN_BENCH) $(CHECKS_DIR)/scan_netlist.v $(KIT_CELL_MODELS) $(KIT_MEMORY_MODELS) > $(CHECKS_DIR)/scan_files.txt
	@echo "simulating scan shift"
	@$(call simulate_netlist,$(CHECKS_DIR)/scan_files.txt,scan_shift_tb,$(CHECKS_DIR)/scan_sim.log,+chains=$(CHECKS_DIR)/scan_chains.hex) || \
	    { grep -E '^chain [0-9]+: FAIL' $(CHECKS_DIR)/scan_sim.log; $(call show_verdict,$(CHECKS_DIR)/scan_sim.log,SCAN); exit 1; }
	@$(call judge,$(CHECKS_DIR)/scan_sim.log,SCAN)

# Unknown outputs after reset, on the RTL in four states
check-xcheck: $(XCHECK_BENCH) | $(CHECKS_DIR)
	@$(call need_simulator,XCHECK)
	@printf '%s\n' $(XCHECK_BENCH) $(CHECK_RTL_FILES) $(KIT_CELL_MODELS) $(KIT_MEMORY_MODELS) > $(CHECKS_DIR)/xcheck_files.txt
	@echo "simulating the RTL from unknown state"
	@$(call simulate,$(CHECKS_DIR)/xcheck_files.txt,xcheck_tb,$(CHECKS_DIR)/xcheck.log,) || \
	    { grep -E '^unknown ' $(CHECKS_DIR)/xcheck.log; $(call show_verdict,$(CHECKS_DIR)/xcheck.log,XCHECK); echo "XCHECK FAIL the simulation exited with an error, see $(CHECKS_DIR)/xcheck.log"; exit 1; }
	@$(call judge,$(CHECKS_DIR)/xcheck.log,XCHECK)

# Outline and utilization, the starting utilization judged at the floorplan
check-utilization: $(CHECK_FLOORPLAN_DB) $(CHECK_DB) | $(CHECKS_DIR)
	@(CHECK_INPUT=$(CHECK_DB) CHECK_STAGE=placed CHECK_REPORT=$(CHECKS_DIR)/utilization_placed.rpt \
	    $(call run_layout,scripts/utilization.tcl,$(CHECKS_DIR)/utilization_placed.log)) || exit 1
	@(CHECK_INPUT=$(CHECK_FLOORPLAN_DB) CHECK_STAGE=floorplan CHECK_REPORT=$(CHECKS_DIR)/utilization_floorplan.rpt \
	    $(call run_layout,scripts/utilization.tcl,$(CHECKS_DIR)/utilization_floorplan.log)) || exit 1
	@cat $(CHECKS_DIR)/utilization_floorplan.rpt
	@echo "placed: $$($(call show_verdict,$(CHECKS_DIR)/utilization_placed.log,UTILIZATION))"
	@$(call judge,$(CHECKS_DIR)/utilization_floorplan.log,UTILIZATION)

# Timing views against the routed block, each corner on its own parasitics,
# in functional mode and, for a level with shift views (SHIFT_VIEWS), in
# scan shift mode under the shift constraints
# $(1) corner, $(2) block figures written, $(3) log, $(4) constraints
TIMING_MODEL_CORNERS := slow fast
TIMING_MODEL_SHIFT_CORNERS := $(if $(SHIFT_VIEWS),slow fast)
time_ports = (CHECK_CORNER=$(1) CHECK_MODE=$(if $(4),shift) CHECK_LIB_FILES="$(if $(filter fast,$(1)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
    CHECK_INPUT=$(CHECK_FINAL_DB) CHECK_SDC=$(or $(4),$(CHECK_VIEW_DIR)/func_without_drivers.sdc) CHECK_SPEF=$(CHECK_VIEW_DIR)/$(DESIGN_TOP).$(1).spef CHECK_FIGURES=$(2) \
    $(call run_layout,scripts/check_timing_model.tcl,$(3)))
check-timing_model: | $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/timing_model*
	@$(foreach c,$(TIMING_MODEL_CORNERS),echo "timing the ports of $(CHECK_FINAL_DB) at the $(c) corner"; \
	    $(call time_ports,$(c),$(CHECKS_DIR)/timing_model_$(c).txt,$(CHECKS_DIR)/timing_model_$(c).log) || exit 1;)
	@$(foreach c,$(TIMING_MODEL_SHIFT_CORNERS),echo "timing the ports of $(CHECK_FINAL_DB) in scan shift mode at the $(c) corner"; \
	    $(call time_ports,$(c),$(CHECKS_DIR)/timing_model_shift_$(c).txt,$(CHECKS_DIR)/timing_model_shift_$(c).log,$(CHECK_VIEW_DIR)/shift_without_drivers.sdc) || exit 1;)
	@python3 scripts/check_timing_model.py $(foreach c,$(TIMING_MODEL_CORNERS),--corner $(c) $(CHECK_VIEW_DIR)/$(DESIGN_TOP).$(c).lib $(CHECKS_DIR)/timing_model_$(c).txt) \
	    $(foreach c,$(TIMING_MODEL_SHIFT_CORNERS),--corner shift_$(c) $(CHECK_VIEW_DIR)/$(DESIGN_TOP).scan_shift.$(c).lib $(CHECKS_DIR)/timing_model_shift_$(c).txt) \
	    > $(CHECKS_DIR)/timing_model.log 2>&1 || true
	@grep -v '^TIMING_MODEL ' $(CHECKS_DIR)/timing_model.log || true
	@$(call judge,$(CHECKS_DIR)/timing_model.log,TIMING_MODEL)

# Run every check and keep each verdict
checks: | $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/verdicts.txt
	@for check in $(CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check > $(CHECKS_DIR)/check-$$check.out 2>&1; then result=PASS; else result=FAIL; fi; \
	    cat $(CHECKS_DIR)/check-$$check.out; \
	    echo "$$check $$result: $$(grep -E '^[A-Z0-9_]+ (PASS|FAIL)' $(CHECKS_DIR)/check-$$check.out | tail -1)" >> $(CHECKS_DIR)/verdicts.txt; \
	done
	@echo "checks:"
	@cat $(CHECKS_DIR)/verdicts.txt
	@! grep -q '^[a-z_]* FAIL' $(CHECKS_DIR)/verdicts.txt

# Each check must fail on its bad input
CASES := tests/cases

test-check-fanout: | $(CHECKS_DIR)
	@if (CHECK_TOP=fanout_case CHECK_INPUT=$(CASES)/fanout_over/netlist.v CHECK_REPORT=$(CHECKS_DIR)/fanout_bad.rpt \
	    RTL_FILES=$(CASES)/fanout_over/copies.sv CHECK_TARGET=$@ CHECK_COMMIT='$(layout_commit)' \
	    $(call run_layout,scripts/fanout_report.tcl,$(CHECKS_DIR)/fanout_bad.log)) > /dev/null; then \
	    echo "fanout report passed a register with 26 loads"; exit 1; fi
	@grep -q '^FANOUT FAIL largest fanout 26 loads (hub_reg), 1 of 10 registers over 24, 4 clone groups$$' $(CHECKS_DIR)/fanout_bad.log
	@grep -q '^FANOUT FAIL largest fanout 26 loads (hub_reg)' $(CHECKS_DIR)/fanout_bad.rpt
	@grep -q '^# Database: $(CASES)/fanout_over/netlist.v$$' $(CHECKS_DIR)/fanout_bad.rpt
	@grep -q '^22 *2 *12 *sel$$' $(CHECKS_DIR)/fanout_bad.rpt
	@grep -q '^9 *2 *7 *g_copy\[\*\]\.mode$$' $(CHECKS_DIR)/fanout_bad.rpt
	@grep -q '^10 *2 *6 *pair\[1\]$$' $(CHECKS_DIR)/fanout_bad.rpt
	@grep -q '^8 *2 *5 *pair\[0\]$$' $(CHECKS_DIR)/fanout_bad.rpt
	@if (CHECK_TOP=fanout_case CHECK_INPUT=$(CASES)/fanout_over/netlist.v CHECK_REPORT=$(CHECKS_DIR)/fanout_bad.rpt \
	    RTL_FILES=$(CASES)/fanout_over/copies.sv CHECK_TARGET=$@ CHECK_COMMIT=-dirty \
	    $(call run_layout,scripts/fanout_report.tcl,$(CHECKS_DIR)/fanout_no_commit.log)) > /dev/null; then \
	    echo "fanout report ran without the commit of its layout"; exit 1; fi
	@grep -q '^FANOUT FAIL cannot run: no commit of the layout' $(CHECKS_DIR)/fanout_no_commit.log
	@echo "fanout report fails on the bad netlist and on a missing commit as it should"

test-check-stages: | $(CHECKS_DIR)
	@if (CHECK_TOP=stage_case PIPELINES='reciprocal *u_reciprocal' CHECK_SDC=$(CASES)/stage_unbalanced/case.sdc CHECK_SPEF= \
	    CHECK_INPUT=$(CASES)/stage_unbalanced/netlist.v CHECK_REPORT=$(CHECKS_DIR)/stages_bad.rpt CHECK_TARGET=$@ CHECK_COMMIT='$(layout_commit)' \
	    $(call run_layout,scripts/stage_report.tcl,$(CHECKS_DIR)/stages_bad.log)) > /dev/null; then \
	    echo "stage report passed an unbalanced pipeline"; exit 1; fi
	@grep -q '^miss: reciprocal stage3 ' $(CHECKS_DIR)/stages_bad.log
	@grep -q '^STAGES FAIL 3 stages, 2 more than 1.5 ns below' $(CHECKS_DIR)/stages_bad.log
	@grep -q '^STAGES FAIL 3 stages, 2 more than 1.5 ns below' $(CHECKS_DIR)/stages_bad.rpt
	@grep -q '^# Database: $(CASES)/stage_unbalanced/netlist.v$$' $(CHECKS_DIR)/stages_bad.rpt
	@grep -q '^reciprocal *stage3 .* FAIL .*stage3_[a-z_]*.*/D$$' $(CHECKS_DIR)/stages_bad.rpt
	@echo "stage report fails on the unbalanced pipeline as it should"

test-check-scan: | $(CHECKS_DIR)
	@$(call need_simulator,SCAN)
	@printf '%s\n' scripts/scan_shift_sim.sv $(CASES)/scan_chain_cut/netlist.v $(KIT_CELL_MODELS) > $(CHECKS_DIR)/scan_bad_files.txt
	@if $(call simulate_netlist,$(CHECKS_DIR)/scan_bad_files.txt,scan_shift_tb,$(CHECKS_DIR)/scan_bad.log,+chains=$(CASES)/scan_chain_cut/chains.hex); then \
	    echo "scan shift passed a cut chain"; exit 1; fi
	@grep -q '^chain 3: FAIL' $(CHECKS_DIR)/scan_bad.log
	@grep -q '^SCAN FAIL 1 of 8 chains' $(CHECKS_DIR)/scan_bad.log
	@echo "scan shift fails on the cut chain as it should"

test-check-xcheck: | $(CHECKS_DIR)
	@$(call need_simulator,XCHECK)
	@rm -rf $(CHECKS_DIR)/xcheck_bad && mkdir -p $(CHECKS_DIR)/xcheck_bad
	@cp -r rtl $(CHECKS_DIR)/xcheck_bad/
	@patch -s -d $(CHECKS_DIR)/xcheck_bad -p1 < $(CASES)/xcheck_no_reset/ring_node.patch
	@printf '%s\n' scripts/xcheck_sim.sv $(addprefix $(CHECKS_DIR)/xcheck_bad/,$(RTL_FILES)) $(KIT_CELL_MODELS) $(KIT_MEMORY_MODELS) > $(CHECKS_DIR)/xcheck_bad_files.txt
	@if $(call simulate,$(CHECKS_DIR)/xcheck_bad_files.txt,xcheck_tb,$(CHECKS_DIR)/xcheck_bad.log,); then \
	    echo "four-state simulation passed a register without reset"; exit 1; fi
	@grep -q '^unknown ring_out ' $(CHECKS_DIR)/xcheck_bad.log
	@grep -q '^XCHECK FAIL [0-9]* unknown output values after reset' $(CHECKS_DIR)/xcheck_bad.log
	@echo "four-state simulation fails on the register without reset as it should"

test-check-utilization: | $(CHECKS_DIR)
	@if (CHECK_INPUT=$(CASES)/utilization_square/floorplan.def CHECK_STAGE=floorplan CHECK_REPORT=$(CHECKS_DIR)/utilization_bad.rpt \
	    $(call run_layout,scripts/utilization.tcl,$(CHECKS_DIR)/utilization_bad.log)) > /dev/null; then \
	    echo "utilization check passed a square outline"; exit 1; fi
	@grep -q '^UTILIZATION FAIL .*aspect 1.000 is 37.5 % off 1.6; starting utilization 5.46 %' $(CHECKS_DIR)/utilization_bad.log
	@echo "utilization check fails on the square outline as it should"

# The bad views are made from the built slow view: one setup table shifted
# by 0.1 ns, the tx arcs dropped, and one arc of a type without a reading.
test-check-timing_model: | $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/timing_model_bad*
	@$(call time_ports,slow,$(CHECKS_DIR)/timing_model_bad_slow.txt,$(CHECKS_DIR)/timing_model_bad_slow.log)
	@for edit in shift drop retype; do \
	    python3 $(CASES)/timing_model_bad/edit_view.py $$edit $(VIEW_DIR)/$(DESIGN_TOP).slow.lib $(CHECKS_DIR)/timing_model_bad_$$edit.lib || exit 1; \
	    if python3 scripts/check_timing_model.py --corner slow $(CHECKS_DIR)/timing_model_bad_$$edit.lib $(CHECKS_DIR)/timing_model_bad_slow.txt \
	        > $(CHECKS_DIR)/timing_model_bad_$$edit.log; then echo "timing model check passed the $$edit view"; exit 1; fi; \
	done
	@grep -q '^TIMING_MODEL FAIL 1 misses .*: slow setup rx_i\[3\] clk_dsp rise differs by +100.0 ps' $(CHECKS_DIR)/timing_model_bad_shift.log
	@grep -q '^miss: slow group tx has no arc to compare$$' $(CHECKS_DIR)/timing_model_bad_drop.log
	@grep -q '^TIMING_MODEL FAIL .*: slow hold tx_i\[0\] clk_dsp fall is missing from the view' $(CHECKS_DIR)/timing_model_bad_drop.log
	@grep -q '^TIMING_MODEL FAIL cannot run: slow: out_valid falling_edge clk_dsp: no reading' $(CHECKS_DIR)/timing_model_bad_retype.log
	@if python3 scripts/check_timing_model.py --corner shift_slow $(VIEW_DIR)/$(DESIGN_TOP).slow.lib $(CHECKS_DIR)/timing_model_bad_slow.txt \
	    > $(CHECKS_DIR)/timing_model_bad_mode.log; then echo "timing model check took functional figures for scan shift mode"; exit 1; fi
	@grep -q '^TIMING_MODEL FAIL cannot run: shift_slow: .* is for corner slow, not shift_slow' $(CHECKS_DIR)/timing_model_bad_mode.log
	@echo "timing model check fails on the shifted arc, the dropped group, the unread arc and figures of the other mode as it should"

test-checks: $(foreach c,$(CHECKS),test-check-$(c))

# Limiting paths and clock trees of the final layout
# Each mode and corner is timed in a session of its own, on parasitics
# extracted there. The sessions fail on a group without its path or a
# listing line they cannot read, and leave the slack to the sign-off.
PATHS_DIR := build/paths
PATHS_DB ?= $(FLOW_DIR)/12_finish.odb
PATHS_SESSIONS := func:slow func:fast shift:slow shift:fast
.PHONY: paths test-paths

# $(1) mode, $(2) corner, $(3) constraints, $(4) Liberty files, $(5) output folder
run_paths = (PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_SDC=$(3) PATHS_LIB_FILES="$(4)" PATHS_DB=$(PATHS_DB) PATHS_DIR=$(5) \
    $(call run_layout,scripts/limiting_paths.tcl,$(5)/$(1)_$(2).log))

$(PATHS_DIR):
	mkdir -p $@

paths: $(PATHS_DB) | $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/*.log $(PATHS_DIR)/*.rpt $(PATHS_DIR)/*.spef $(PATHS_DIR)/clock_trees*.txt $(PATHS_DIR)/verdicts.txt
	@for session in $(PATHS_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    sdc=$(SDC_FUNC); if [ $$mode = shift ]; then sdc=$(SDC_SHIFT); fi; \
	    libs="$(SLOW_LIB_FILES)"; if [ $$corner = fast ]; then libs="$(FAST_LIB_FILES)"; fi; \
	    echo "timing $$mode at the $$corner corner"; \
	    $(call run_paths,$${mode},$${corner},$$sdc,$$libs,$(PATHS_DIR)); \
	    grep -E '^(setup|hold|missing|unparsed|clock|memory clock) ' $(PATHS_DIR)/$${mode}_$${corner}.log; \
	    grep -E '^PATHS (DONE|FAIL)' $(PATHS_DIR)/$${mode}_$${corner}.log | tail -1 | grep . >> $(PATHS_DIR)/verdicts.txt || \
	        echo "PATHS FAIL $${mode}_$${corner}: no verdict" >> $(PATHS_DIR)/verdicts.txt; \
	done
	@cat $(PATHS_DIR)/verdicts.txt
	@for corner in slow fast; do test -s $(PATHS_DIR)/clock_trees_$$corner.txt || \
	    { echo "PATHS FAIL no clock tree table at the $$corner corner, see $(PATHS_DIR)/func_$$corner.log"; exit 1; }; done
	@{ cat $(PATHS_DIR)/clock_trees_slow.txt && echo && cat $(PATHS_DIR)/clock_trees_fast.txt; } > $(PATHS_DIR)/clock_trees.txt
	@echo "wrote $(PATHS_DIR)/clock_trees.txt and a table per session in $(PATHS_DIR)"
	@test "$$(grep -c '^PATHS DONE' $(PATHS_DIR)/verdicts.txt)" = $(words $(PATHS_SESSIONS))

# The path report must fail where a group has lost its path
test-paths: $(PATHS_DB) | $(PATHS_DIR)
	@mkdir -p $(PATHS_DIR)/bad
	@grep -v 'tx_ports' $(SDC_FUNC) > $(PATHS_DIR)/bad/func_without_tx.sdc
	@if $(call run_paths,func,slow,$(PATHS_DIR)/bad/func_without_tx.sdc,$(SLOW_LIB_FILES),$(PATHS_DIR)/bad) > /dev/null; then \
	    echo "path report passed constraints that leave the tx inputs untimed"; exit 1; fi
	@grep -q '^problem: tx inputs setup: no path$$' $(PATHS_DIR)/bad/func_slow.log
	@grep -q '^PATHS FAIL func_slow: 1 problems' $(PATHS_DIR)/bad/func_slow.log
	@echo "path report fails on the constraints without tx input delays as it should"
