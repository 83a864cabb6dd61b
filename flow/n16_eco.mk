# Release 2.3 im2c_n16_eco: register copies by ECO on release 2.2's routed layout

N16ECO_DIR := build/n16_eco
N16ECO_CONFIG := flow/n16_eco/config.mk
N16ECO_MAKE := $(MAKE) --no-print-directory LEVEL_CONFIG=$(N16ECO_CONFIG)
N16ECO_FLOW_DIR := $(N16ECO_DIR)/flow
N16ECO_VIEW_DIR := $(N16ECO_FLOW_DIR)/views
N16ECO_SIGNOFF_DIR := build/signoff/im2c_n16_eco
N16ECO_SIGNOFF_LOG := build/signoff/im2c_n16_eco.log
N16ECO_STAGES := 13_clones 14_probe 15_route 16_restore 12_finish
N16ECO_ROUTED_CHECKS := CHECK_DB=$(N16ECO_FLOW_DIR)/12_finish.odb CHECK_FLOORPLAN_DB=$(LP_FLOW_DIR)/2_scan_swap.odb \
    CHECK_SPEF=$(N16ECO_VIEW_DIR)/im2c_n16.slow.spef STITCH_LOG=$(N16ECO_FLOW_DIR)/13_clones.stitch.log

.PHONY: n16eco-views-commit n16eco-readme-image n16eco-frozen-except signoff-im2c_n16_eco release-im2c_n16_eco

# The level's targets: release 1.0's under the level's settings, after
# release 2.2's finish, for example make n16eco-finish, n16eco-back,
# n16eco-checks
n16eco-%: $(LP_DESIGN)
	$(LP_MAKE) finish
	$(N16ECO_MAKE) $*

# Frozen exceptions of the level's sign-off configuration, from the cells
# that the ECO's stages removed
N16ECO_REMOVED := $(N16ECO_FLOW_DIR)/13_clones.removed_cells $(N16ECO_FLOW_DIR)/15_route.removed_cells
n16eco-frozen-except: $(LP_DESIGN)
	$(N16ECO_MAKE) $(N16ECO_FLOW_DIR)/16_restore.odb
	python3 scripts/frozen_except_eco.py signoff/im2c_n16_eco.toml $(N16ECO_REMOVED)

# The frozen exceptions must stop on a removed cell without its reason
test-frozen-except-eco:
	@mkdir -p build/checks_eco
	@printf 'FILLER_1_1\tsg13g2_fill_8\n' > build/checks_eco/no_reason.removed_cells
	@cp signoff/im2c_n16_eco.toml build/checks_eco/config.toml
	@if python3 scripts/frozen_except_eco.py build/checks_eco/config.toml build/checks_eco/no_reason.removed_cells \
	    > build/checks_eco/no_reason.log 2>&1; then cat build/checks_eco/no_reason.log; \
	    echo "frozen exceptions passed a cell without its reason"; exit 1; fi
	@grep -q "cannot read 'FILLER_1_1" build/checks_eco/no_reason.log
	@echo "frozen exceptions stop on a cell without its reason as they should"

# Cells and nets of the ECO's layout against release 2.2's: no kept cell
# moved or resized, each removed cell listed, and every changed net on the
# ECO's list
N16ECO_NET_LISTS := $(N16ECO_FLOW_DIR)/15_route.eco_nets $(N16ECO_FLOW_DIR)/13_clones.removed_nets
check-eco-nets:
	@mkdir -p $(N16ECO_DIR)/checks
	python3 scripts/check_eco_nets.py $(LP_FLOW_DIR)/12_finish.def $(N16ECO_FLOW_DIR)/12_finish.def --nets $(N16ECO_NET_LISTS) \
	    --removed $(N16ECO_REMOVED) --report $(N16ECO_DIR)/checks/eco_nets.rpt > $(N16ECO_DIR)/checks/eco_nets.log 2>&1 || true
	@grep -v '^  ' $(N16ECO_DIR)/checks/eco_nets.log
	@$(call judge,$(N16ECO_DIR)/checks/eco_nets.log,ECO_NETS)

# The check must fail on a moved cell, a removed cell that is not listed
# and a rerouted net that is not on the list
test-check-eco-nets:
	@mkdir -p build/checks_eco
	@if python3 scripts/check_eco_nets.py $(CASES)/eco_nets_bad/start.def $(CASES)/eco_nets_bad/final.def \
	    --nets $(CASES)/eco_nets_bad/nets.txt --removed $(CASES)/eco_nets_bad/removed.txt > build/checks_eco/eco_nets_bad.log 2>&1; then \
	    cat build/checks_eco/eco_nets_bad.log; echo "ECO net check passed the bad layout"; exit 1; fi
	@grep -q "^problem: cell FILLER_1_1 (sg13g2_fill_8) removed but not listed" build/checks_eco/eco_nets_bad.log
	@grep -q "^problem: cell u_b moved from ('5000', '3780', 'N') to ('5480', '3780', 'N')" build/checks_eco/eco_nets_bad.log
	@grep -q "^problem: net n_bc changed but is not on the ECO's list" build/checks_eco/eco_nets_bad.log
	@grep -q "^ECO_NETS FAIL 3 problems" build/checks_eco/eco_nets_bad.log
	@echo "ECO net check fails on the bad layout as it should"

# Committed abstract and timing views of both modes
n16eco-views-commit: $(LP_DESIGN)
	$(LP_MAKE) finish
	$(N16ECO_MAKE) views
	@mkdir -p views/im2c_n16_eco
	@cp $(addprefix $(N16ECO_VIEW_DIR)/,$(N16_COMMITTED_VIEWS)) views/im2c_n16_eco/
	@ls -l $(addprefix views/im2c_n16_eco/,$(N16_COMMITTED_VIEWS))

# Small picture of the level's routed layout for the README, committed
n16eco-readme-image: $(LP_DESIGN)
	$(LP_MAKE) finish
	$(N16ECO_MAKE) $(N16ECO_FLOW_DIR)/12_finish.odb
	@mkdir -p doc/images
	@IMAGE_RESOLUTION=3.0 IMAGE_DEF=$(N16ECO_FLOW_DIR)/12_finish.def IMAGE_PNG=doc/images/layout_n16_eco.png \
	    $(call run_view,flow/image.tcl,$(N16ECO_FLOW_DIR)/image_readme.log)
	@ls -l doc/images/layout_n16_eco.png

# Whole sign-off of the level: its layout, the project's own checks on it,
# which also renew reports/im2c_n16_eco, and the sign-off command. Both run
# to the end, and the target fails unless both pass. The frozen check
# compares with release 2.2's routed layout, which the ECO starts from.
signoff-im2c_n16_eco: $(LP_DESIGN)
	$(LP_MAKE) finish
	$(N16ECO_MAKE) back
	-$(N16ECO_MAKE) checks $(N16ECO_ROUTED_CHECKS)
	mkdir -p $(dir $(N16ECO_SIGNOFF_LOG))
	-signoff run signoff/im2c_n16_eco.toml --out $(N16ECO_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(N16ECO_SIGNOFF_LOG) 2>&1
	-python3 scripts/run_times.py $(N16ECO_FLOW_DIR) $(N16ECO_SIGNOFF_DIR)/report.json $(N16ECO_STAGES) \
	    > build/signoff/run_times_n16_eco.txt 2>&1
	@echo "sign-off: $$(grep '^SIGNOFF' $(N16ECO_SIGNOFF_LOG) | tail -1)"
	@echo "own checks:"
	@cat $(N16ECO_DIR)/checks/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(N16ECO_SIGNOFF_LOG) && ! grep -q FAIL $(N16ECO_DIR)/checks/verdicts.txt

# The level's release run alone
release-im2c_n16_eco:
	$(MAKE) signoff-im2c_n16_eco SIGNOFF_OPTIONS=--release

# Mean register arrival of release 2.3 against release 2.0, as for release
# 2.2, and each gated branch's lag against release 2.2's at both corners
# The branches' own bound of 20 ps is listed as for release 2.2, and each
# branch's lag must stay within 5 ps of release 2.2's.
N16ECO_ARRIVAL_DIR := $(N16ECO_DIR)/checks/arrivals
N16ECO_ARRIVAL_BEFORE_DIR := $(N16ECO_DIR)/checks/arrivals_2_2
N16ECO_BRANCH_MOVE_PS := 5
.PHONY: check-eco-arrivals test-check-branch-moves
check-eco-arrivals:
	$(call measure_arrivals,$(N16ECO_FLOW_DIR)/12_finish.odb,$(N16ECO_VIEW_DIR),$(N16ECO_ARRIVAL_DIR))
	$(call measure_arrivals,$(LP_FLOW_DIR)/12_finish.odb,$(LP_VIEW_DIR),$(N16ECO_ARRIVAL_BEFORE_DIR))
	-python3 scripts/check_clock_means.py $(N16ECO_ARRIVAL_DIR)/*.txt $(arrival_references) --limit-ps $(LP_ARRIVAL_LIMIT_PS) \
	    --branch-limit-ps $(LP_ARRIVAL_LIMIT_PS) --report $(N16ECO_ARRIVAL_DIR)/arrivals.rpt > $(N16ECO_ARRIVAL_DIR)/means.log 2>&1
	@grep -E '^(clk_|ARRIVALS)' $(N16ECO_ARRIVAL_DIR)/means.log
	-python3 scripts/check_branch_moves.py --before $(N16ECO_ARRIVAL_BEFORE_DIR) --after $(N16ECO_ARRIVAL_DIR) \
	    --move-limit-ps $(N16ECO_BRANCH_MOVE_PS) --bound-ps $(LP_ARRIVAL_LIMIT_PS) --report $(N16ECO_ARRIVAL_DIR)/branch_moves.rpt \
	    > $(N16ECO_ARRIVAL_DIR)/branch_moves.log 2>&1
	@grep -E '^(clk_|[0-9]+ gated|crosses|BRANCH_MOVES)' $(N16ECO_ARRIVAL_DIR)/branch_moves.log
	@grep -q '^ARRIVALS PASS [0-9]* means within' $(N16ECO_ARRIVAL_DIR)/means.log && grep -q '^BRANCH_MOVES PASS' $(N16ECO_ARRIVAL_DIR)/branch_moves.log

# The move check must fail on a branch moved by 6 ps at the fast corner
# and on a missing corner
test-check-branch-moves:
	@test -s $(N16ECO_ARRIVAL_BEFORE_DIR)/clk_dsp_fast.txt || { echo "no release 2.2 arrivals in $(N16ECO_ARRIVAL_BEFORE_DIR): run make check-eco-arrivals"; exit 1; }
	@python3 $(CASES)/lp_arrivals_bad/shift.py $(N16ECO_ARRIVAL_BEFORE_DIR) $(N16ECO_DIR)/checks/branch_shifted clk_dsp fast 0.006 nearest \
	    > $(N16ECO_DIR)/checks/branch_shift.log
	@branch=$$(sed -n 's/^branch //p' $(N16ECO_DIR)/checks/branch_shift.log); test -n "$$branch" || { echo "no branch was moved"; exit 1; }; \
	if python3 scripts/check_branch_moves.py --before $(N16ECO_ARRIVAL_BEFORE_DIR) --after $(N16ECO_DIR)/checks/branch_shifted \
	    > $(N16ECO_DIR)/checks/branch_shifted.log; then cat $(N16ECO_DIR)/checks/branch_shifted.log; \
	    echo "move check passed a branch moved by 6 ps"; exit 1; fi; \
	grep -qF "BRANCH_MOVES FAIL 1 branch lags move by more than 5 ps: $$branch fast " $(N16ECO_DIR)/checks/branch_shifted.log || \
	    { cat $(N16ECO_DIR)/checks/branch_shifted.log; echo "move check failed, but not on $$branch alone"; exit 1; }
	@mkdir -p $(N16ECO_DIR)/checks/branch_missing && rm -f $(N16ECO_DIR)/checks/branch_missing/*.txt
	@cp $(N16ECO_ARRIVAL_BEFORE_DIR)/clk_dsp_*.txt $(N16ECO_DIR)/checks/branch_missing/
	@if python3 scripts/check_branch_moves.py --before $(N16ECO_ARRIVAL_BEFORE_DIR) --after $(N16ECO_DIR)/checks/branch_missing \
	    > $(N16ECO_DIR)/checks/branch_missing.log; then echo "move check passed without clk_ring"; exit 1; fi
	@grep -q '^BRANCH_MOVES FAIL cannot run: clocks and corners differ' $(N16ECO_DIR)/checks/branch_missing.log
	@echo "move check fails on a branch moved by 6 ps and on a missing clock as it should"

# Port arcs of release 2.6's views against those of the layout before the
# ECO and those of release 2.5, which commit 7b1ce4a holds, over whole
# tables and at the constraints' operating points
PREVIOUS_RELEASE_COMMIT := 7b1ce4a
PREVIOUS_RELEASE_VIEWS := build/previous_release/views
N16ECO_ARCS_DIR := $(N16ECO_DIR)/checks/arcs
.PHONY: previous-release-views check-eco-arcs n16eco-reports-commit
previous-release-views:
	@for view in $(foreach view,$(LP_ARC_VIEWS),im2c_n16_eco/$(lastword $(subst :, ,$(view)))) im2c_mbist2/im2c.slow.lib im2c_mbist2/im2c.fast.lib; do \
	    mkdir -p $(PREVIOUS_RELEASE_VIEWS)/$$(dirname $$view); \
	    git show $(PREVIOUS_RELEASE_COMMIT):views/$$view > $(PREVIOUS_RELEASE_VIEWS)/$$view || exit 1; done
	@echo "views of releases 2.5 and 1.4 from commit $(PREVIOUS_RELEASE_COMMIT) in $(PREVIOUS_RELEASE_VIEWS)"
check-eco-arcs: previous-release-views
	@mkdir -p $(N16ECO_ARCS_DIR)
	python3 scripts/check_port_arcs.py $(call arc_views,views/im2c_n16_lp,$(N16ECO_VIEW_DIR)) $(arc_environment) \
	    --limit-ps $(LP_ARC_LIMIT_PS) --report $(N16ECO_ARCS_DIR)/port_arcs_lp.rpt
	python3 scripts/check_port_arcs.py $(call arc_views,$(PREVIOUS_RELEASE_VIEWS)/im2c_n16_eco,$(N16ECO_VIEW_DIR)) $(arc_environment) \
	    --limit-ps $(LP_ARC_LIMIT_PS) --report $(N16ECO_ARCS_DIR)/port_arcs_2_5.rpt

# Reports of the level for the chip, each naming its layout's commit: the
# fanout and stage reports that make n16eco-checks renews, the arrivals
# and the port arcs
n16eco-reports-commit:
	@test -s $(N16ECO_ARRIVAL_DIR)/arrivals.rpt && test -s $(N16ECO_ARRIVAL_DIR)/branch_moves.rpt || \
	    { echo "no arrival reports in $(N16ECO_ARRIVAL_DIR): run make check-eco-arrivals"; exit 1; }
	@test -s $(N16ECO_ARCS_DIR)/port_arcs_lp.rpt && test -s $(N16ECO_ARCS_DIR)/port_arcs_2_5.rpt || \
	    { echo "no port arc reports in $(N16ECO_ARCS_DIR): run make check-eco-arcs"; exit 1; }
	@mkdir -p reports/im2c_n16_eco
	@commit=$$($(N16ECO_MAKE) -s print-layout-commit); case $$commit in *-dirty|"") echo "layout commit '$$commit' is not clean"; exit 1;; esac; \
	{ echo "# Generated by make check-eco-arrivals (scripts/check_clock_means.py, scripts/check_branch_moves.py), do not edit"; \
	  echo "# Layout commit: $$commit"; cat $(N16ECO_ARRIVAL_DIR)/arrivals.rpt; echo; cat $(N16ECO_ARRIVAL_DIR)/branch_moves.rpt; } \
	    > reports/im2c_n16_eco/arrivals.rpt; \
	for base in lp 2_5; do \
	  { echo "# Generated by make check-eco-arcs (scripts/check_port_arcs.py), do not edit"; echo "# Layout commit: $$commit"; \
	    cat $(N16ECO_ARCS_DIR)/port_arcs_$$base.rpt; } > reports/im2c_n16_eco/port_arcs_$$base.rpt; done
	@rm -f reports/im2c_n16_eco/port_arcs_2_4.rpt
	@head -4 reports/im2c_n16_eco/arrivals.rpt reports/im2c_n16_eco/port_arcs_2_5.rpt

# Port arcs of release 1.5's views against release 1.4's, at the slow and
# fast corners of the functional mode, which are all the views of im2c
.PHONY: eco2-arcs-commit
eco2-arcs-commit: previous-release-views
	@mkdir -p build/eco/mbist2/checks
	python3 scripts/check_port_arcs.py --view func_slow $(PREVIOUS_RELEASE_VIEWS)/im2c_mbist2/im2c.slow.lib build/eco/mbist2/flow/views/im2c.slow.lib \
	    --view func_fast $(PREVIOUS_RELEASE_VIEWS)/im2c_mbist2/im2c.fast.lib build/eco/mbist2/flow/views/im2c.fast.lib \
	    --constraints func $(SDC_FUNC) --cell-library slow $(firstword $(SLOW_LIB_FILES)) --cell-library fast $(firstword $(FAST_LIB_FILES)) \
	    --limit-ps $(LP_ARC_LIMIT_PS) --report build/eco/mbist2/checks/port_arcs_1_4.rpt
	@commit=$$($(N16ECO_MAKE) -s print-layout-commit); case $$commit in *-dirty|"") echo "layout commit '$$commit' is not clean"; exit 1;; esac; \
	{ echo "# Generated by make eco2-arcs-commit (scripts/check_port_arcs.py), do not edit"; echo "# Layout commit: $$commit"; \
	  cat build/eco/mbist2/checks/port_arcs_1_4.rpt; } > reports/im2c_mbist2/port_arcs_1_4.rpt
	@rm -f reports/im2c_mbist2/port_arcs_1_3.rpt
	@head -4 reports/im2c_mbist2/port_arcs_1_4.rpt

# Power of release 2.4 over the whole reference workload, from a copy of
# its configuration that includes only the derivative's limits
.PHONY: n16eco-power-whole-run
n16eco-power-whole-run:
	@mkdir -p $(LP_WHOLE_RUN_DIR)
	@sed -e 's|^include = "signoff/im2c_n16_lp.limits.toml"$$|include = "signoff/im2c_n16.limits.toml"|' \
	    signoff/im2c_n16_eco.toml > $(LP_WHOLE_RUN_DIR)/im2c_n16_eco.toml
	@grep -qx 'include = "signoff/im2c_n16.limits.toml"' $(LP_WHOLE_RUN_DIR)/im2c_n16_eco.toml || \
	    { echo "signoff/im2c_n16_eco.toml does not include signoff/im2c_n16_lp.limits.toml"; exit 1; }
	-signoff run $(LP_WHOLE_RUN_DIR)/im2c_n16_eco.toml --only power --out $(LP_WHOLE_RUN_DIR)/im2c_n16_eco > $(LP_WHOLE_RUN_DIR)/im2c_n16_eco.log 2>&1
	@grep -E '^SIGNOFF' $(LP_WHOLE_RUN_DIR)/im2c_n16_eco.log
	@python3 -c 'import json; f=json.load(open("$(LP_WHOLE_RUN_DIR)/im2c_n16_eco/report.json"))["figures"]; print("power over the whole run: %.3f mW (%.0f ns)" % (f["power_mw"], f["workload_ns"]))'
