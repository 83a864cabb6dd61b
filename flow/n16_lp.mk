# Release 2.1 im2c_n16_lp: im2c_n16 with added clock gates, a layout of its own

# The level's sources are the derivative's patched copy (the patches of
# eco/mbist, eco/mbist2 and derivative/n16) with the patches of
# derivative/n16_lp on top. The top keeps its name im2c_n16. The bench and
# the model are release 2.0's, and the bench reads the derivative's cases
# from build/n16/src, so the level builds no cases of its own.
LP_DIR := build/n16_lp
LP_SRC := $(LP_DIR)/src
LP_RTL_PATCHES ?= $(sort $(wildcard derivative/n16_lp/*.patch))
LP_PATCHES = $(N16_PATCHES) $(LP_RTL_PATCHES)
LP_DESIGN := $(LP_DIR)/design.json
LP_CASES := $(N16_SRC)/tests/cases/n16
LP_CONFIG := flow/n16_lp/config.mk
LP_SIGNOFF_DIR := build/signoff/im2c_n16_lp
LP_SIGNOFF_LOG := build/signoff/im2c_n16_lp.log

.PHONY: lp-source lp-function lp-views-commit lp-handoff lp-readme-image signoff-im2c_n16_lp release-im2c_n16_lp
$(LP_DIR):
	mkdir -p $@

# Patched copy, redone when a patch or a copied file changes
$(LP_DIR)/source.sum: FORCE | $(LP_DIR)
	@{ md5sum $(LP_PATCHES) scripts/eco_design.py | cut -c1-32; find $(ECO_COPIED) -type f | sort | xargs md5sum | cut -c1-32; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of release 2.1's copy changed"; fi

# The copy's description names the cases in the copy. Take them out for
# the path rewrite and name the derivative's, which the bench reads.
$(LP_DESIGN): $(LP_DIR)/source.sum | $(N16_DESIGN)
	@test -n "$(LP_RTL_PATCHES)" || { echo "no patch in derivative/n16_lp"; exit 1; }
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	@for patch in $(LP_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	@find $(LP_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left rejects"; exit 1; } || true
	@grep -q '"$(LP_CASES)/"' $(LP_SRC)/tb/im2c_tb.sv || { echo "the bench of the copy does not read $(LP_CASES)"; exit 1; }
	@test -d $(LP_CASES) || { echo "no cases in $(LP_CASES)"; exit 1; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); data = design["bench"]["data"]; \
	    data == ["tests/cases/n16"] or sys.exit(f"unexpected bench data {data} in {sys.argv[1]}"); \
	    design["bench"]["data"] = []; open(sys.argv[2], "w").write(json.dumps(design, indent=2))' $(LP_SRC)/design.json $(LP_DIR)/copy_design.json
	python3 scripts/eco_design.py $(LP_DIR)/copy_design.json $(LP_SRC) $@.new
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["data"] = [sys.argv[3]]; \
	    open(sys.argv[2], "w").write(json.dumps(design, indent=2) + "\n")' $@.new $@ $(LP_CASES)
	@rm $@.new
lp-source: $(LP_DESIGN)

# The level's layout and checks: release 1.0's targets under the level's
# settings, for example make lp-place, lp-back, lp-checks
LP_MAKE := $(MAKE) --no-print-directory LEVEL_CONFIG=$(LP_CONFIG)
LP_FLOW_DIR := $(LP_DIR)/flow
LP_VIEW_DIR := $(LP_FLOW_DIR)/views
LP_ROUTED_CHECKS := CHECK_DB=$(LP_FLOW_DIR)/12_finish.odb CHECK_FLOORPLAN_DB=$(LP_FLOW_DIR)/2_scan_swap.odb \
    CHECK_SPEF=$(LP_VIEW_DIR)/im2c_n16.slow.spef
lp-%: $(LP_DESIGN)
	$(LP_MAKE) $*

# Function checks of the sign-off command on the level's RTL and bench
lp-function: $(LP_DESIGN)
	signoff run signoff/im2c_n16_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_n16_lp $(SIGNOFF_OPTIONS)

# Benches of the project's checks, on the top im2c_n16
$(LP_DIR)/benches/%.sv: scripts/%.sv
	@mkdir -p $(dir $@)
	sed -e 's/^\( *\)im2c dut\b/\1im2c_n16 dut/' $< > $@
	@grep -q 'im2c_n16 dut' $@ || { echo "no im2c dut in $<"; exit 1; }

# Hand-off set of release 2.1, named as release 2.0's, in the level's own
# build folder
LP_HANDOFF := $(patsubst $(N16_FLOW_DIR)/%,$(LP_FLOW_DIR)/%,$(N16_HANDOFF))
lp-handoff: $(LP_DESIGN)
	$(LP_MAKE) back
	@for file in $(LP_HANDOFF); do test -s $$file || { echo "missing from the hand-off set: $$file"; exit 1; }; done
	@ls -l $(LP_HANDOFF)

# Committed abstract and timing views of both modes
lp-views-commit: $(LP_DESIGN)
	$(LP_MAKE) views
	@mkdir -p views/im2c_n16_lp
	@cp $(addprefix $(LP_VIEW_DIR)/,$(N16_COMMITTED_VIEWS)) views/im2c_n16_lp/
	@ls -l $(addprefix views/im2c_n16_lp/,$(N16_COMMITTED_VIEWS))

# Small picture of the level's routed layout for the README, committed
lp-readme-image: $(LP_DESIGN)
	$(LP_MAKE) $(LP_FLOW_DIR)/12_finish.odb
	@mkdir -p doc/images
	@IMAGE_RESOLUTION=3.0 IMAGE_DEF=$(LP_FLOW_DIR)/12_finish.def IMAGE_PNG=doc/images/layout_n16_lp.png \
	    $(call run_view,flow/image.tcl,$(LP_FLOW_DIR)/image_readme.log)
	@ls -l doc/images/layout_n16_lp.png

# Whole sign-off of the level: its layout, the project's own checks on it,
# which also renew reports/im2c_n16_lp, and the sign-off command. Both run
# to the end, and the target fails unless both pass. The frozen check
# compares with release 2.0's routed layout, which must be built first.
signoff-im2c_n16_lp: $(LP_DESIGN)
	@test -s $(N16_FLOW_DIR)/12_finish.def || { echo "no release 2.0 layout at $(N16_FLOW_DIR)/12_finish.def, run make n16-finish"; exit 1; }
	$(LP_MAKE) back
	-$(LP_MAKE) checks $(LP_ROUTED_CHECKS)
	mkdir -p $(dir $(LP_SIGNOFF_LOG))
	-signoff run signoff/im2c_n16_lp.toml --out $(LP_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(LP_SIGNOFF_LOG) 2>&1
	-python3 scripts/run_times.py $(LP_FLOW_DIR) $(LP_SIGNOFF_DIR)/report.json > build/signoff/run_times_n16_lp.txt 2>&1
	@echo "sign-off: $$(grep '^SIGNOFF' $(LP_SIGNOFF_LOG) | tail -1)"
	@echo "own checks:"
	@cat $(LP_DIR)/checks/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(LP_SIGNOFF_LOG) && ! grep -q FAIL $(LP_DIR)/checks/verdicts.txt

# The level's release run alone: its layout, its own checks and the
# sign-off with the release bars
release-im2c_n16_lp:
	$(MAKE) signoff-im2c_n16_lp SIGNOFF_OPTIONS=--release

# Pin shapes of a released routed layout, which every floorplan of its
# macro takes exactly (committed). The lists come from the routed DEFs of
# release 1.0 (md5 53dc7f53) and release 2.0 (md5 6eb9f24b), which the build
# of commit 35d7aef makes: make pin-shapes PIN_SHAPES_DEF=DEF PIN_SHAPES=LIST
.PHONY: pin-shapes
pin-shapes:
	@test -f "$(PIN_SHAPES_DEF)" || { echo "no released layout at '$(PIN_SHAPES_DEF)'"; exit 1; }
	python3 scripts/pin_shapes.py $(PIN_SHAPES_DEF) > $(PIN_SHAPES)
	@head -1 $(PIN_SHAPES)

# Port arc listing for the chip, committed with the level's reports
.PHONY: lp-arcs-commit
lp-arcs-commit: check-lp-arcs
	@mkdir -p reports/im2c_n16_lp
	@{ echo "# Generated by make check-lp-arcs (scripts/check_port_arcs.py), do not edit"; \
	   echo "# Layout commit: $$(git log -1 --format=%h)"; cat build/n16_lp/checks/arcs/port_arcs.rpt; } > reports/im2c_n16_lp/port_arcs.rpt
	@head -4 reports/im2c_n16_lp/port_arcs.rpt

# Routed clock means and branch lags for the chip, committed with the
# level's reports
.PHONY: lp-arrivals-commit
lp-arrivals-commit:
	-$(MAKE) --no-print-directory check-lp-arrivals
	@test -s build/n16_lp/checks/arrivals/arrivals.rpt || { echo "no arrival report in build/n16_lp/checks/arrivals"; exit 1; }
	@mkdir -p reports/im2c_n16_lp
	@{ echo "# Generated by make check-lp-arrivals (scripts/check_clock_means.py), do not edit"; \
	   echo "# Layout commit: $$(git log -1 --format=%h)"; cat build/n16_lp/checks/arrivals/arrivals.rpt; } > reports/im2c_n16_lp/arrivals.rpt
	@head -4 reports/im2c_n16_lp/arrivals.rpt
