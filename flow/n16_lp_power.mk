# Release 2.1: power before routing, the tree trial and the checks against release 2.0

# The tool commands come from tools/power.mk, which the Makefile includes
# beside tools/tools.mk, because the tree stage's settings name them.

# Power of one layout stage on the reference workload
# The stage's netlist runs the locked bench's workload at gate level, and the
# layout tool prices the activity on the placed wires at the typical corner.
# For example: make lp-power-estimate (the level's tree stage), or
# make power-estimate POWER_DB=build/n16/flow/12_finish.odb POWER_DIR=build/power/rel20_final
POWER_DB ?= $(FLOW_DIR)/7_cts.odb
POWER_DIR ?= $(dir $(FLOW_DIR))power/$(basename $(notdir $(POWER_DB)))
POWER_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(foreach m,$(MACROS),$(call kit_view,lib/$(m)_typ_1p20V_25C.lib))
POWER_MIN_ANNOTATED := 0.95
POWER_BENCH := $(N16_SRC)/tb/im2c_tb.sv
power_environment = POWER_DB=$(1) POWER_NETLIST=$(2)/netlist.v POWER_SAIF=$(2)/pins.saif POWER_REPORT=$(2)/power.rpt \
    POWER_SCOPE=im2c_tb/dut POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_LIB_FILES="$(POWER_LIB_FILES)"

# Netlist of a database: $(1) database, $(2) output folder
define write_power_netlist
	@test -f $(1) || { echo "POWER FAIL cannot run: no database $(1)"; exit 2; }
	@rm -rf $(2) && mkdir -p $(2)
	@echo "writing the netlist of $(1)"
	@$(power_environment) $(call run_layout_4,scripts/power_netlist.tcl,$(2)/netlist.log) || { tail -20 $(2)/netlist.log; exit 1; }
endef

# Workload run on the netlist of folder $(1)
define simulate_power_workload
	@printf '%s\n' $(POWER_BENCH) $(1)/netlist.v $(sort $(wildcard $(N16_SRC)/tb/memory_models/*.sv)) $(KIT_CELL_MODELS) > $(1)/files.f
	@echo "simulating the workload on $(1)/netlist.v"
	@start=$$(date +%s); $(call simulate_activity,$(1)/files.f,$(1)) || \
	    { tail -20 $(1)/simulation.log; echo "POWER FAIL the workload run failed"; exit 1; }; \
	    echo "workload run $$(( $$(date +%s) - start )) s"
	@grep '^BENCH ' $(1)/simulation.log | tail -1 | grep -qx 'BENCH PASS' || \
	    { tail -20 $(1)/simulation.log; echo "POWER FAIL the workload run did not pass"; exit 1; }
endef

# Power of database $(1) from the activity in folder $(2)
define price_power_activity
	@python3 scripts/saif_pins.py $(2)/netlist.v $(2)/workload.saif $(2)/pins.saif > $(2)/pins.log 2>&1 || { cat $(2)/pins.log; exit 1; }
	@tail -2 $(2)/pins.log
	@$(power_environment) $(call run_layout_4,scripts/power_estimate.tcl,$(2)/power.log) || { tail -5 $(2)/power.log; exit 1; }
	@grep -E '^(activity of|power )' $(2)/power.log
	@cat $(2)/power.rpt
endef

# All three: $(1) database, $(2) output folder
define estimate_power
$(call write_power_netlist,$(1),$(2))
$(call simulate_power_workload,$(2))
$(call price_power_activity,$(1),$(2))
endef

.PHONY: power-estimate power-workload test-power-estimate power-calibration tree-trial check-lp-arrivals check-lp-arcs test-check-lp-arrivals test-check-lp-arcs
power-estimate: $(N16_DESIGN)
	$(call estimate_power,$(POWER_DB),$(POWER_DIR))

# Workload run alone, on the netlist already in POWER_DIR
power-workload: $(N16_DESIGN)
	$(call simulate_power_workload,$(POWER_DIR))

# The estimate must stop on a workload run that fails and on activity that
# reaches too few pins. A finished estimate gives both bad inputs: its
# netlist with the output valid left undriven, and the simulator's activity
# of nets, which names no cell pin.
POWER_TEST_FROM ?= $(POWER_CALIBRATION_DIR)/12_finish
POWER_TEST_DIR ?= build/power/test
test-power-estimate:
	@test -f $(POWER_TEST_FROM)/power.rpt || { echo "no finished estimate in $(POWER_TEST_FROM): run make power-calibration"; exit 2; }
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)/broken
	@$(call power_environment,$(N16_FLOW_DIR)/12_finish.odb,$(POWER_TEST_DIR)) POWER_SAIF=$(POWER_TEST_FROM)/workload.saif \
	    $(call run_layout_4,scripts/power_estimate.tcl,$(POWER_TEST_DIR)/nets.log); test $$? = 1 || \
	    { tail -5 $(POWER_TEST_DIR)/nets.log; echo "power estimate passed the activity of nets alone"; exit 1; }
	@grep -q '^POWER FAIL activity of 0\.[0-9]* % of the pins, under 95 %' $(POWER_TEST_DIR)/nets.log
	@sed -e 's/(out_valid)/(power_test_open)/' $(POWER_TEST_FROM)/netlist.v > $(POWER_TEST_DIR)/broken/netlist.v
	@test $$(grep -c '(power_test_open)' $(POWER_TEST_DIR)/broken/netlist.v) = 1
	@if $(MAKE) --no-print-directory power-workload POWER_DIR=$(POWER_TEST_DIR)/broken > $(POWER_TEST_DIR)/broken.log 2>&1; then \
	    cat $(POWER_TEST_DIR)/broken.log; echo "power estimate passed a workload run on a broken netlist"; exit 1; fi
	@grep -q '^POWER FAIL the workload run' $(POWER_TEST_DIR)/broken.log
	@echo "power estimate stops on activity of nets alone and on a failed workload run as it should"

# Calibration on release 2.0
# Its tree stage and its final layout are estimated as above and set beside
# the sign-off's power of the same release, which extracts the routed wires.
POWER_CALIBRATION_DIR ?= build/power/calibration
POWER_CALIBRATION_RUN ?= build/signoff/im2c_n16
power-calibration: $(N16_DESIGN)
	$(call estimate_power,$(N16_FLOW_DIR)/7_cts.odb,$(POWER_CALIBRATION_DIR)/7_cts)
	$(call estimate_power,$(N16_FLOW_DIR)/12_finish.odb,$(POWER_CALIBRATION_DIR)/12_finish)
	python3 scripts/compare_power.py --signoff $(POWER_CALIBRATION_RUN)/report.json \
	    tree_stage=$(POWER_CALIBRATION_DIR)/7_cts/power.rpt final=$(POWER_CALIBRATION_DIR)/12_finish/power.rpt \
	    | tee $(POWER_CALIBRATION_DIR)/calibration.txt

# Release 2.1's clock tree on release 2.0's placement
# The level's tree stage runs on release 2.0's placed database, netlist
# unchanged, and is judged against release 2.0's tree stage: power, the
# trees by level, and the mean arrivals and memory leads at both corners.
# Run it under the level's settings: make lp-tree-trial
TREE_TRIAL_DIR ?= build/n16_lp/tree_trial
TREE_TRIAL_RELEASE_DIR ?= $(TREE_TRIAL_DIR)/release_2_0
tree-trial: $(N16_DESIGN)
	@test -n "$(CTS_LEAF_DIAMETER)" || { echo "tree trial: run it under the level's settings (make lp-tree-trial)"; exit 2; }
	@mkdir -p $(TREE_TRIAL_DIR)
	@echo "building the level's tree on $(N16_FLOW_DIR)/6_place_detail.odb"
	@start=$$(date +%s); STAGE_INPUT=$(N16_FLOW_DIR)/6_place_detail.odb STAGE_OUTPUT=$(TREE_TRIAL_DIR)/7_cts.odb STAGE_NAME=7_cts \
	    $(call run_layout_4,$(STAGE_SCRIPT_7_cts),$(TREE_TRIAL_DIR)/7_cts.log) || { tail -20 $(TREE_TRIAL_DIR)/7_cts.log; exit 1; }; \
	    echo "tree stage $$(( $$(date +%s) - start )) s"
	@grep -E 'root delay of|misses its targets|clocked .* ahead|mean register arrival' $(TREE_TRIAL_DIR)/7_cts.log
	$(call estimate_power,$(TREE_TRIAL_DIR)/7_cts.odb,$(TREE_TRIAL_DIR)/power)
	$(call estimate_power,$(N16_FLOW_DIR)/7_cts.odb,$(TREE_TRIAL_RELEASE_DIR)/power)
	@for corner in slow fast; do for side in trial release_2_0; do for estimate in forecast plain; do \
	    if [ $$side = trial ]; then db=$(TREE_TRIAL_DIR)/7_cts.odb; else db=$(N16_FLOW_DIR)/7_cts.odb; fi; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	    if [ $$estimate = forecast ]; then forecast="$(CTS_FORECAST_COMMANDS)"; else forecast=; fi; \
	    log=$(TREE_TRIAL_DIR)/arrivals_$${side}_$${corner}_$$estimate.log; \
	    STAGE_INPUT=$$db STAGE_ARRIVAL_CORNER=$$corner STAGE_ARRIVAL_LIB_FILES="$$libs" STAGE_ARRIVAL_FORECAST="$$forecast" \
	        $(call run_layout_4,scripts/stage_arrivals.tcl,$$log) || { tail -5 $$log; exit 1; }; \
	    grep -E '^(clock|memory) ' $$log | sed "s/^/$$side $$estimate: /"; \
	done; done; done
	python3 scripts/compare_power.py release_2_0=$(TREE_TRIAL_RELEASE_DIR)/power/power.rpt trial=$(TREE_TRIAL_DIR)/power/power.rpt \
	    | tee $(TREE_TRIAL_DIR)/power_compare.txt

# Both releases' views and parasitics carry the macro's name
LP_TOP := im2c_n16

# Mean register arrival of level im2c_n16_lp against release 2.0
# Each clock is timed at each corner in a session of its own, on the routed
# database and its extracted parasitics, and each mean must lie within 20 ps
# of release 2.0's, as the chip balances its tree against it. Release 2.0's
# means are run 25's, taken the same way from its hand-off parasitics. Each
# gated branch's mean arrival must also lie within 20 ps of its clock's
# free-running registers at both corners.
LP_ARRIVAL_DB ?= build/n16_lp/flow/12_finish.odb
LP_ARRIVAL_SPEF_DIR ?= build/n16_lp/flow/views
LP_ARRIVAL_DIR ?= build/n16_lp/checks/arrivals
LP_ARRIVAL_LIMIT_PS := 20
RELEASE_2_0_ARRIVALS := clk_dsp:slow:1.664 clk_dsp:fast:0.672 clk_ring:slow:0.823 clk_ring:fast:0.343
arrival_references = $(foreach item,$(RELEASE_2_0_ARRIVALS),--reference $(subst :, ,$(item)))

# $(1) database, $(2) folder of its parasitics, $(3) output folder
define measure_arrivals
	@mkdir -p $(3) && rm -f $(3)/*.txt
	@$(foreach clock,clk_dsp clk_ring,$(foreach corner,slow fast,echo "register arrivals of $(clock) at the $(corner) corner"; \
	    ARRIVAL_DB=$(1) ARRIVAL_SPEF=$(2)/$(LP_TOP).$(corner).spef ARRIVAL_CORNER=$(corner) ARRIVAL_SDC=$(SDC_FUNC) \
	    ARRIVAL_CLOCK=$(clock) ARRIVAL_LIB_FILES="$(if $(filter fast,$(corner)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
	    ARRIVAL_OUTPUT=$(3)/$(clock)_$(corner).txt $(call run_layout_4,scripts/clock_arrivals.tcl,$(3)/$(clock)_$(corner).log) || \
	    grep -h 'ARRIVALS FAIL' $(3)/$(clock)_$(corner).log;))
endef

check-lp-arrivals:
	$(call measure_arrivals,$(LP_ARRIVAL_DB),$(LP_ARRIVAL_SPEF_DIR),$(LP_ARRIVAL_DIR))
	python3 scripts/check_clock_means.py $(LP_ARRIVAL_DIR)/*.txt $(arrival_references) \
	    --limit-ps $(LP_ARRIVAL_LIMIT_PS) --branch-limit-ps $(LP_ARRIVAL_LIMIT_PS) --report $(LP_ARRIVAL_DIR)/arrivals.rpt

# The arrival check must pass on release 2.0's own layout and fail on means
# moved by 25 ps, on a missing corner, and on a gated branch moved by 25 ps
# at the fast corner. The moved branch is the one of release 2.0 that lies
# closest to its free-running registers at both corners, so that it passes
# before the move.
LP_ARRIVAL_TEST_DIR ?= build/n16_lp/checks/arrivals_test
test-check-lp-arrivals:
	$(call measure_arrivals,$(N16_FLOW_DIR)/12_finish.odb,$(N16_VIEW_DIR),$(LP_ARRIVAL_TEST_DIR)/release_2_0)
	@python3 scripts/check_clock_means.py $(LP_ARRIVAL_TEST_DIR)/release_2_0/*.txt $(arrival_references) \
	    > $(LP_ARRIVAL_TEST_DIR)/good.log || { cat $(LP_ARRIVAL_TEST_DIR)/good.log; echo "arrival check failed release 2.0 itself"; exit 1; }
	@python3 $(CASES)/lp_arrivals_bad/shift.py $(LP_ARRIVAL_TEST_DIR)/release_2_0 $(LP_ARRIVAL_TEST_DIR)/shifted clk_dsp fast 0.025
	@if python3 scripts/check_clock_means.py $(LP_ARRIVAL_TEST_DIR)/shifted/*.txt $(arrival_references) \
	    > $(LP_ARRIVAL_TEST_DIR)/shifted.log; then cat $(LP_ARRIVAL_TEST_DIR)/shifted.log; echo "arrival check passed a mean moved by 25 ps"; exit 1; fi
	@grep -q '^ARRIVALS FAIL 1 means move by more than 20 ps: clk_dsp fast +25.' $(LP_ARRIVAL_TEST_DIR)/shifted.log
	@if python3 scripts/check_clock_means.py $$(ls $(LP_ARRIVAL_TEST_DIR)/release_2_0/*.txt | grep -v clk_ring_slow) \
	    $(arrival_references) > $(LP_ARRIVAL_TEST_DIR)/missing.log; then cat $(LP_ARRIVAL_TEST_DIR)/missing.log; \
	    echo "arrival check passed without clk_ring at the slow corner"; exit 1; fi
	@grep -q '^ARRIVALS FAIL cannot run: no arrivals of clk_ring at the slow corner' $(LP_ARRIVAL_TEST_DIR)/missing.log
	@python3 $(CASES)/lp_arrivals_bad/shift.py $(LP_ARRIVAL_TEST_DIR)/release_2_0 $(LP_ARRIVAL_TEST_DIR)/branch clk_dsp fast 0.025 nearest \
	    > $(LP_ARRIVAL_TEST_DIR)/branch_shift.log
	@branch=$$(sed -n 's/^branch //p' $(LP_ARRIVAL_TEST_DIR)/branch_shift.log); test -n "$$branch" || \
	    { cat $(LP_ARRIVAL_TEST_DIR)/branch_shift.log; echo "no branch was moved"; exit 1; }; \
	python3 scripts/check_clock_means.py $(LP_ARRIVAL_TEST_DIR)/release_2_0/*.txt $(arrival_references) \
	    --branch-limit-ps $(LP_ARRIVAL_LIMIT_PS) > $(LP_ARRIVAL_TEST_DIR)/branch_before.log; test $$? -le 1 || \
	    { cat $(LP_ARRIVAL_TEST_DIR)/branch_before.log; echo "arrival check could not judge release 2.0's branches"; exit 1; }; \
	grep -F "$$branch " $(LP_ARRIVAL_TEST_DIR)/branch_before.log | grep -q ' ok$$' || \
	    { echo "branch $$branch is not within the bound before the move"; exit 1; }; \
	if python3 scripts/check_clock_means.py $(LP_ARRIVAL_TEST_DIR)/branch/*.txt $(arrival_references) \
	    --branch-limit-ps $(LP_ARRIVAL_LIMIT_PS) > $(LP_ARRIVAL_TEST_DIR)/branch.log; then \
	    cat $(LP_ARRIVAL_TEST_DIR)/branch.log; echo "arrival check passed a branch moved by 25 ps"; exit 1; fi; \
	grep -q '^ARRIVALS FAIL [0-9]* of [0-9]* branches lag by more than 20 ps: ' $(LP_ARRIVAL_TEST_DIR)/branch.log && \
	    grep '^ARRIVALS FAIL [0-9]* of [0-9]* branches' $(LP_ARRIVAL_TEST_DIR)/branch.log | grep -qF "$$branch fast +" && \
	    grep -F "$$branch " $(LP_ARRIVAL_TEST_DIR)/branch.log | grep -q ' MISS$$' || \
	    { cat $(LP_ARRIVAL_TEST_DIR)/branch.log; echo "arrival check did not list branch $$branch moved by 25 ps"; exit 1; }
	@echo "arrival check passes release 2.0 and fails a moved mean, a missing corner and a moved branch as it should"

# Port arcs of release 2.1's timing views against release 2.0's committed ones
# Every table that moves by more than 10 ps over its axes, or at the
# constraints' operating point, is listed for the chip, which times the block
# with the new views. At that point each input is driven by the constraints'
# driving cell, taken from the kit's cells at the view's corner, and each
# output carries the constraints' load. The listing is the result; the check
# fails only where the views cannot be compared arc by arc.
LP_ARCS_VIEW_DIR ?= build/n16_lp/flow/views
LP_ARCS_DIR ?= build/n16_lp/checks/arcs
LP_ARC_LIMIT_PS := 10
LP_ARC_VIEWS := func_slow:$(LP_TOP).slow.lib func_fast:$(LP_TOP).fast.lib \
    shift_slow:$(LP_TOP).scan_shift.slow.lib shift_fast:$(LP_TOP).scan_shift.fast.lib
arc_views = $(foreach view,$(LP_ARC_VIEWS),--view $(firstword $(subst :, ,$(view))) $(1)/$(lastword $(subst :, ,$(view))) \
    $(2)/$(lastword $(subst :, ,$(view))))
arc_environment = --constraints func $(SDC_FUNC) --constraints shift $(SDC_SHIFT) \
    --cell-library slow $(firstword $(SLOW_LIB_FILES)) --cell-library fast $(firstword $(FAST_LIB_FILES))
check-lp-arcs:
	@mkdir -p $(LP_ARCS_DIR)
	python3 scripts/check_port_arcs.py $(call arc_views,views/im2c_n16,$(LP_ARCS_VIEW_DIR)) $(arc_environment) \
	    --limit-ps $(LP_ARC_LIMIT_PS) --report $(LP_ARCS_DIR)/port_arcs.rpt

# The arc check must list one arc shifted by 15 ps and nothing else, as a
# move of the port's own path, list the arcs of an input and an output
# that present 0.15 pF at the operating point alone, put every arc of a clock tree
# delayed by 15 ps down to clock insertion, and fail on a view that lacks
# an arc and on constraints without a driving cell. The clk_dsp transition
# of 0.1481 ns and the rx_valid setup time of 0.8627 ns (falling data) at
# the slow corner are the timer's figures for the release 2.0 view under
# the same driving cell.
LP_ARCS_TEST_DIR ?= build/n16_lp/checks/arcs_test
test-check-lp-arcs:
	@mkdir -p $(LP_ARCS_TEST_DIR)/shifted $(LP_ARCS_TEST_DIR)/missing $(LP_ARCS_TEST_DIR)/loaded $(LP_ARCS_TEST_DIR)/clock
	@for view in $(foreach view,$(LP_ARC_VIEWS),$(lastword $(subst :, ,$(view)))); do \
	    cp views/im2c_n16/$$view $(LP_ARCS_TEST_DIR)/shifted/ && cp views/im2c_n16/$$view $(LP_ARCS_TEST_DIR)/missing/; done
	@python3 $(CASES)/lp_port_arcs_bad/edit.py shift views/im2c_n16/$(LP_TOP).fast.lib $(LP_ARCS_TEST_DIR)/shifted/$(LP_TOP).fast.lib
	@python3 $(CASES)/lp_port_arcs_bad/edit.py drop views/im2c_n16/$(LP_TOP).scan_shift.slow.lib \
	    $(LP_ARCS_TEST_DIR)/missing/$(LP_TOP).scan_shift.slow.lib
	@python3 $(CASES)/lp_port_arcs_bad/edit.py load views/im2c_n16/$(LP_TOP).slow.lib $(LP_ARCS_TEST_DIR)/loaded/$(LP_TOP).slow.lib
	@python3 $(CASES)/lp_port_arcs_bad/edit.py clock views/im2c_n16/$(LP_TOP).fast.lib $(LP_ARCS_TEST_DIR)/clock/$(LP_TOP).fast.lib
	@echo "arc check on a shifted arc"
	@python3 scripts/check_port_arcs.py $(call arc_views,views/im2c_n16,$(LP_ARCS_TEST_DIR)/shifted) $(arc_environment) \
	    --report $(LP_ARCS_TEST_DIR)/shifted.rpt > $(LP_ARCS_TEST_DIR)/shifted.log || \
	    { cat $(LP_ARCS_TEST_DIR)/shifted.log; echo "arc check failed on a shifted arc"; exit 1; }
	@grep -q '^func_fast: 1 of [0-9]* tables of port arcs move by more than 10 ps, 1 at the operating point and 1 over the table' \
	    $(LP_ARCS_TEST_DIR)/shifted.rpt && \
	    grep -q '^  func_fast  *out_q\[13\]  *clk_dsp  *rising_edge cell_rise  *+15.0 ps at the point ([0-9.]* to [0-9.]* ns)  *+15.0 ps over the table.*(own path)$$' \
	    $(LP_ARCS_TEST_DIR)/shifted.rpt && \
	    test $$(grep -c ' ps at the point ' $(LP_ARCS_TEST_DIR)/shifted.rpt) = 1 || \
	    { cat $(LP_ARCS_TEST_DIR)/shifted.rpt; echo "arc check did not list the shifted arc alone"; exit 1; }
	@echo "arc check on an input and an output that present 0.15 pF"
	@python3 scripts/check_port_arcs.py --view func_slow views/im2c_n16/$(LP_TOP).slow.lib $(LP_ARCS_TEST_DIR)/loaded/$(LP_TOP).slow.lib \
	    $(arc_environment) --report $(LP_ARCS_TEST_DIR)/loaded.rpt > $(LP_ARCS_TEST_DIR)/loaded.log || \
	    { cat $(LP_ARCS_TEST_DIR)/loaded.log; echo "arc check failed on loaded ports"; exit 1; }
	@grep -q '^func_slow: 12 of [0-9]* tables of port arcs move by more than 10 ps, 12 at the operating point and 0 over the table' \
	    $(LP_ARCS_TEST_DIR)/loaded.rpt && \
	    grep -q 'rising clock transitions (earlier / new) clk_dsp 0.0749 / 0.0749 ns' $(LP_ARCS_TEST_DIR)/loaded.rpt && \
	    grep -q '^  func_slow  *rx_valid  *clk_dsp  *setup_rising rise_constraint  *+91.5 ps at the point' $(LP_ARCS_TEST_DIR)/loaded.rpt && \
	    grep -q '^  func_slow  *rx_valid  *clk_dsp  *setup_rising fall_constraint  *+79.3 ps at the point (0.4655 to 0.5448 ns)' \
	        $(LP_ARCS_TEST_DIR)/loaded.rpt && \
	    grep -q '^  func_slow  *out_q\[13\]  *clk_dsp  *rising_edge cell_rise  *+642.6 ps at the point' $(LP_ARCS_TEST_DIR)/loaded.rpt && \
	    test $$(grep -c '^  func_slow  *\(rx_valid\|out_q\[13\]\)  *clk_dsp  .* ps at the point ([0-9.]* to [0-9.]* ns)  *[-+]0.0 ps over the table' \
	        $(LP_ARCS_TEST_DIR)/loaded.rpt) = 12 || \
	    { cat $(LP_ARCS_TEST_DIR)/loaded.rpt; echo "arc check did not list the arcs of the loaded ports at the operating point"; exit 1; }
	@echo "arc check on a clock tree delayed by 15 ps"
	@python3 scripts/check_port_arcs.py --view func_fast views/im2c_n16/$(LP_TOP).fast.lib $(LP_ARCS_TEST_DIR)/clock/$(LP_TOP).fast.lib \
	    $(arc_environment) --report $(LP_ARCS_TEST_DIR)/clock.rpt > $(LP_ARCS_TEST_DIR)/clock.log || \
	    { cat $(LP_ARCS_TEST_DIR)/clock.log; echo "arc check failed on a delayed clock tree"; exit 1; }
	@grep -q '^  clock insertion of clk_ring moves by +15.0 to +15.0 ps' $(LP_ARCS_TEST_DIR)/clock.rpt && \
	    test $$(grep -c ' ps at the point ' $(LP_ARCS_TEST_DIR)/clock.rpt) -gt 0 && \
	    test $$(grep -c ' ps at the point ' $(LP_ARCS_TEST_DIR)/clock.rpt) = $$(grep -c ' clk_ring.*(clock insertion)$$' $(LP_ARCS_TEST_DIR)/clock.rpt) || \
	    { cat $(LP_ARCS_TEST_DIR)/clock.rpt; echo "arc check did not put the delayed clock tree's arcs down to clock insertion"; exit 1; }
	@echo "arc check on a view without an arc"
	@if python3 scripts/check_port_arcs.py $(call arc_views,views/im2c_n16,$(LP_ARCS_TEST_DIR)/missing) $(arc_environment) \
	    --report $(LP_ARCS_TEST_DIR)/missing.rpt > $(LP_ARCS_TEST_DIR)/missing.log; then \
	    cat $(LP_ARCS_TEST_DIR)/missing.log; echo "arc check passed a view without an arc"; exit 1; fi
	@grep -q '^shift_slow: out_q\[13\] rising_edge from clk_dsp cell_rise is only in views/im2c_n16/' $(LP_ARCS_TEST_DIR)/missing.log
	@echo "arc check on constraints without a driving cell"
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(LP_ARCS_TEST_DIR)/undriven.sdc
	@if python3 scripts/check_port_arcs.py --view func_slow views/im2c_n16/$(LP_TOP).slow.lib views/im2c_n16/$(LP_TOP).slow.lib \
	    --constraints func $(LP_ARCS_TEST_DIR)/undriven.sdc --cell-library slow $(firstword $(SLOW_LIB_FILES)) \
	    --report $(LP_ARCS_TEST_DIR)/undriven.rpt > $(LP_ARCS_TEST_DIR)/undriven.log; then \
	    cat $(LP_ARCS_TEST_DIR)/undriven.log; echo "arc check passed constraints without a driving cell"; exit 1; fi
	@grep -q '^PORT ARCS FAIL cannot run: .*undriven.sdc: 0 driving cells and 1 loads, not one of each' $(LP_ARCS_TEST_DIR)/undriven.log || \
	    { cat $(LP_ARCS_TEST_DIR)/undriven.log; echo "arc check did not stop on constraints without a driving cell"; exit 1; }
	@echo "arc check lists the shifted arc alone, the loaded ports at the operating point and the delayed clock tree as clock insertion, and fails the view without an arc and the constraints without a driving cell as it should"

# Power of level im2c_n16_lp over the whole reference workload
# Its limits set the full-window steps, and an included file cannot set
# another window, so the whole-run figure comes from a copy of its
# configuration that includes only the derivative's limits.
LP_WHOLE_RUN_DIR := build/power_whole_run
.PHONY: lp-power-whole-run
lp-power-whole-run:
	@mkdir -p $(LP_WHOLE_RUN_DIR)
	@sed -e 's|^include = "signoff/im2c_n16_lp.limits.toml"$$|include = "signoff/im2c_n16.limits.toml"|' \
	    signoff/im2c_n16_lp.toml > $(LP_WHOLE_RUN_DIR)/im2c_n16_lp.toml
	@grep -qx 'include = "signoff/im2c_n16.limits.toml"' $(LP_WHOLE_RUN_DIR)/im2c_n16_lp.toml || \
	    { echo "signoff/im2c_n16_lp.toml does not include signoff/im2c_n16_lp.limits.toml"; exit 1; }
	-signoff run $(LP_WHOLE_RUN_DIR)/im2c_n16_lp.toml --only power --out $(LP_WHOLE_RUN_DIR)/im2c_n16_lp > $(LP_WHOLE_RUN_DIR)/im2c_n16_lp.log 2>&1
	@grep -E '^SIGNOFF' $(LP_WHOLE_RUN_DIR)/im2c_n16_lp.log
	@python3 -c 'import json; f=json.load(open("$(LP_WHOLE_RUN_DIR)/im2c_n16_lp/report.json"))["figures"]; print("power over the whole run: %.3f mW (%.0f ns)" % (f["power_mw"], f["workload_ns"]))'
