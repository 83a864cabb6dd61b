# Derivative im2c_n16: release 1.2's RTL at the full term set, a layout of its own

# The derivative's sources are release 1.2's patched copy (the patches of
# eco/mbist and eco/mbist2) with the patches of derivative/n16 on top: the
# top named im2c_n16 with NUM_TERMS 16 by default, the bench on that top and
# on cases of its own, and the model at 16 terms. The released files stay
# as they are. Every run's case is built by the model at 16 terms into
# tests/cases/n16 of the copy.
N16_DIR := build/n16
N16_SRC := $(N16_DIR)/src
N16_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivative/n16/*.patch))
N16_DESIGN := $(N16_DIR)/design.json
N16_CASES := workload resets ring align adapt skip saturation latency ringreset dcshift clamp mbist
N16_CONFIG := flow/n16/config.mk
N16_SIGNOFF_DIR := build/signoff/im2c_n16
N16_SIGNOFF_LOG := build/signoff/im2c_n16.log

.PHONY: n16-source n16-function
$(N16_DIR):
	mkdir -p $@

# Patched copy, redone when a patch or a copied file changes
$(N16_DIR)/source.sum: FORCE | $(N16_DIR)
	@{ md5sum $(N16_PATCHES) scripts/eco_design.py | cut -c1-32; find $(ECO_COPIED) -type f | sort | xargs md5sum | cut -c1-32; echo 'N16_CASES=$(N16_CASES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the derivative's copy changed"; fi
$(N16_DESIGN): $(N16_DIR)/source.sum
	@test -n "$(wildcard derivative/n16/*.patch)" || { echo "no patch in derivative/n16"; exit 1; }
	rm -rf $(N16_SRC) && mkdir -p $(N16_SRC)
	cp -r $(ECO_COPIED) $(N16_SRC)/
	@for patch in $(N16_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(N16_SRC) < $$patch || exit 1; done
	@find $(N16_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left rejects"; exit 1; } || true
	@echo "building the cases at 16 terms: $(N16_CASES)"
	@mkdir -p $(N16_DIR)/cases_logs
	@cd $(N16_SRC) && pids=; for name in $(N16_CASES); do python3 model/gen_cases.py $$name > ../cases_logs/$$name.log 2>&1 & pids="$$pids $$!"; done; \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    for name in $(N16_CASES); do head -2 ../cases_logs/$$name.log | tail -1; done; \
	    test $$status = 0 || { echo "a case failed to build, see $(N16_DIR)/cases_logs"; exit 1; }
	python3 scripts/eco_design.py $(N16_SRC)/design.json $(N16_SRC) $@
n16-source: $(N16_DESIGN)

# The derivative's layout and checks: release 1.0's targets under the
# derivative's settings, for example make n16-place, n16-back, n16-checks
N16_MAKE := $(MAKE) --no-print-directory LEVEL_CONFIG=$(N16_CONFIG)
N16_FLOW_DIR := $(N16_DIR)/flow
N16_ROUTED_CHECKS := CHECK_DB=$(N16_FLOW_DIR)/12_finish.odb CHECK_FLOORPLAN_DB=$(N16_FLOW_DIR)/2_scan_swap.odb \
    CHECK_SPEF=$(N16_FLOW_DIR)/views/im2c_n16.slow.spef
.PHONY: n16-readme-image signoff-im2c_n16
n16-%: $(N16_DESIGN)
	$(N16_MAKE) $*

# The derivative's hand-off set, release 2.0, built by a plain make: the
# GDS, the abstract, the timing views of both modes at both corners, the
# netlist, the parasitics at both corners and the constraints of both modes
N16_VIEW_DIR := $(N16_FLOW_DIR)/views
N16_HANDOFF := $(N16_FLOW_DIR)/im2c_n16.gds $(N16_VIEW_DIR)/im2c_n16.lef \
    $(N16_VIEW_DIR)/im2c_n16.slow.lib $(N16_VIEW_DIR)/im2c_n16.fast.lib \
    $(N16_VIEW_DIR)/im2c_n16.scan_shift.slow.lib $(N16_VIEW_DIR)/im2c_n16.scan_shift.fast.lib \
    $(N16_VIEW_DIR)/im2c_n16.v $(N16_VIEW_DIR)/im2c_n16.slow.spef $(N16_VIEW_DIR)/im2c_n16.fast.spef \
    $(N16_VIEW_DIR)/im2c_n16.sdc $(N16_VIEW_DIR)/im2c_n16.scan_shift.sdc
N16_COMMITTED_VIEWS := im2c_n16.lef im2c_n16.slow.lib im2c_n16.fast.lib im2c_n16.scan_shift.slow.lib im2c_n16.scan_shift.fast.lib
.PHONY: n16-views-commit
n16-views-commit: $(N16_DESIGN)
	$(N16_MAKE) views
	@mkdir -p views/im2c_n16
	@cp $(addprefix $(N16_VIEW_DIR)/,$(N16_COMMITTED_VIEWS)) views/im2c_n16/
	@ls -l $(addprefix views/im2c_n16/,$(N16_COMMITTED_VIEWS))
handoff: $(N16_DESIGN)
	$(N16_MAKE) back
	@for file in $(N16_HANDOFF); do test -s $$file || { echo "missing from the hand-off set: $$file"; exit 1; }; done
	@ls -l $(N16_HANDOFF)

# Function checks of the sign-off command on the derivative's RTL and bench
n16-function: $(N16_DESIGN)
	signoff run signoff/im2c_n16.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_n16

# Benches of the project's checks, on the derivative's top
$(N16_DIR)/benches/%.sv: scripts/%.sv
	@mkdir -p $(dir $@)
	sed -e 's/^\( *\)im2c dut\b/\1im2c_n16 dut/' $< > $@
	@grep -q 'im2c_n16 dut' $@ || { echo "no im2c dut in $<"; exit 1; }

# Small picture of the derivative's routed layout for the README, committed
n16-readme-image: $(N16_DESIGN)
	$(N16_MAKE) $(N16_FLOW_DIR)/12_finish.odb
	@mkdir -p doc/images
	@IMAGE_RESOLUTION=3.0 IMAGE_DEF=$(N16_FLOW_DIR)/12_finish.def IMAGE_PNG=doc/images/layout_n16.png \
	    $(call run_view,flow/image.tcl,$(N16_FLOW_DIR)/image_readme.log)
	@ls -l doc/images/layout_n16.png

# Whole sign-off of the derivative: its layout, the project's own checks on
# it and the sign-off command. Both run to the end, and the target fails
# unless both pass.
signoff-im2c_n16: $(N16_DESIGN)
	$(N16_MAKE) back
	-$(N16_MAKE) checks $(N16_ROUTED_CHECKS)
	mkdir -p $(dir $(N16_SIGNOFF_LOG))
	-signoff run signoff/im2c_n16.toml --out $(N16_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(N16_SIGNOFF_LOG) 2>&1
	-python3 scripts/run_times.py $(N16_FLOW_DIR) $(N16_SIGNOFF_DIR)/report.json > build/signoff/run_times_n16.txt 2>&1
	@echo "sign-off: $$(grep '^SIGNOFF' $(N16_SIGNOFF_LOG) | tail -1)"
	@echo "own checks:"
	@cat $(N16_DIR)/checks/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(N16_SIGNOFF_LOG) && ! grep -q FAIL $(N16_DIR)/checks/verdicts.txt

# The derivative's release run alone: its layout, its own checks and the
# sign-off with the release bars. make release also runs it, beside the
# releases 1.x, and ends with an error while their ECO misses stand.
.PHONY: release-im2c_n16
release-im2c_n16:
	$(MAKE) signoff-im2c_n16 SIGNOFF_OPTIONS=--release

# Cells and registers by unit, of release 1.2 at 12 terms and of the
# derivative at 16, from a synthesis that keeps the units apart
COUNT_UNITS := product_former branch_decimator replica_filter dsp_front rls_lane rls_reciprocal rls_gain rls_sequencer \
    rls_core register_block ring_node memory_bist sram_2p_256x32 sram_1p_256x64 sram_1p_64x64
export COUNT_UNITS
count_units = $(SYNTH_TOOL) tools/synth_units.tcl > $(1)/synth_units.log 2>&1 || { tail -20 $(1)/synth_units.log; exit 1; }
.PHONY: count-units
count-units: $(N16_DESIGN) $(ECO2_DESIGN)
	@mkdir -p $(N16_DIR)/units/im2c_mbist2 $(N16_DIR)/units/im2c_n16
	@echo "counting release 1.2 by unit"
	@DESIGN_TOP=im2c RTL_FILES='$(ECO2_RTL_FILES)' COUNT_DIR=$(N16_DIR)/units/im2c_mbist2 $(call count_units,$(N16_DIR)/units/im2c_mbist2)
	@echo "counting the derivative by unit"
	@DESIGN_TOP=im2c_n16 RTL_FILES='$(shell python3 -c 'import json; print(" ".join(json.load(open("$(N16_DESIGN)"))["files"]))' 2>/dev/null)' \
	    COUNT_DIR=$(N16_DIR)/units/im2c_n16 $(call count_units,$(N16_DIR)/units/im2c_n16)
	python3 scripts/count_units.py $(N16_DIR)/units/im2c_mbist2/cells_by_module.rpt $(N16_DIR)/units/im2c_n16/cells_by_module.rpt

# The unit count must stop on a module that belongs to no unit
.PHONY: test-count-units
test-count-units: | $(N16_DIR)
	@if python3 scripts/count_units.py tests/cases/count_units_bad/cells_by_module.rpt tests/cases/count_units_bad/cells_by_module.rpt \
	    > $(N16_DIR)/count_units_bad.log 2>&1; then cat $(N16_DIR)/count_units_bad.log; echo "unit count passed a module of no unit"; exit 1; fi
	@grep -q 'count_units: module fir_filter belongs to no unit' $(N16_DIR)/count_units_bad.log
	@echo "unit count stops on the module of no unit as it should"

# Memory clock leads of the derivative after the tree and on the final
# layout, one session a corner
N16_LEADS_DIR := $(N16_FLOW_DIR)/leads
.PHONY: n16-leads
n16-leads:
	@mkdir -p $(N16_LEADS_DIR)
	@for corner in slow fast; do for stage in 7_cts 12_finish; do \
	    if [ $$stage = 12_finish ]; then spef=$(N16_FLOW_DIR)/views/im2c_n16.$$corner.spef; else spef=; fi; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
	    echo "memory leads: $$stage at the $$corner corner"; \
	    STAGE_INPUT=$(N16_FLOW_DIR)/$$stage.odb LEAD_CORNER=$$corner LEAD_SPEF=$$spef LEAD_LIB_FILES="$$libs" \
	        SDC_FUNC=$(SDC_FUNC) RC_FILE=$(RC_FILE) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	        $(call run_layout,flow/n16/report_leads.tcl,$(N16_LEADS_DIR)/$$stage.$$corner.log); \
	    sed -n '/^corner/,$$p' $(N16_LEADS_DIR)/$$stage.$$corner.log; \
	done; done

# Hold cells on a net that a scan input shares with a data input, on the
# level's final layout (make n16-check-scan-hold for the derivative); the
# check must find the shared hold cell of a committed case
SCAN_HOLD_BAD_DEF := tests/cases/scan_hold_shared/layout.def
.PHONY: check-scan-hold test-check-scan-hold
check-scan-hold: $(FINAL_DB) | $(CHECKS_DIR)
	@python3 scripts/check_scan_hold.py $(FINAL_DEF) | tee $(CHECKS_DIR)/scan_hold.log
	@grep -q '^SCAN_HOLD PASS' $(CHECKS_DIR)/scan_hold.log
test-check-scan-hold:
	@mkdir -p $(N16_DIR)/checks
	@if python3 scripts/check_scan_hold.py $(SCAN_HOLD_BAD_DEF) > $(N16_DIR)/checks/scan_hold_bad.log 2>&1; then \
	    cat $(N16_DIR)/checks/scan_hold_bad.log; echo "scan hold check passed a hold cell shared by a scan input and a data input"; exit 1; fi
	@grep -q '^shared  hold14325 ' $(N16_DIR)/checks/scan_hold_bad.log || { cat $(N16_DIR)/checks/scan_hold_bad.log; echo "scan hold check missed hold14325"; exit 1; }
	@grep '^SCAN_HOLD' $(N16_DIR)/checks/scan_hold_bad.log
	@echo "scan hold check finds hold14325 in the committed case as it should"
