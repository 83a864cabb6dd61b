# Release 2.3 im2c_n16_eco: register copies by ECO on release 2.2's routed layout

N16ECO_DIR := build/n16_eco
N16ECO_CONFIG := flow/n16_eco/config.mk
N16ECO_MAKE := $(MAKE) --no-print-directory LEVEL_CONFIG=$(N16ECO_CONFIG)
N16ECO_FLOW_DIR := $(N16ECO_DIR)/flow
N16ECO_VIEW_DIR := $(N16ECO_FLOW_DIR)/views
N16ECO_SIGNOFF_DIR := build/signoff/im2c_n16_eco
N16ECO_SIGNOFF_LOG := build/signoff/im2c_n16_eco.log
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
	-python3 scripts/run_times.py $(N16ECO_FLOW_DIR) $(N16ECO_SIGNOFF_DIR)/report.json 13_clones 14_probe 15_route 16_restore 12_finish \
	    > build/signoff/run_times_n16_eco.txt 2>&1
	@echo "sign-off: $$(grep '^SIGNOFF' $(N16ECO_SIGNOFF_LOG) | tail -1)"
	@echo "own checks:"
	@cat $(N16ECO_DIR)/checks/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(N16ECO_SIGNOFF_LOG) && ! grep -q FAIL $(N16ECO_DIR)/checks/verdicts.txt

# The level's release run alone
release-im2c_n16_eco:
	$(MAKE) signoff-im2c_n16_eco SIGNOFF_OPTIONS=--release
