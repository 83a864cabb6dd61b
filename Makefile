# Almandine-IM2C build

# Settings of the layout under build: release 1.0's, unless LEVEL_CONFIG
# names the derivative's (flow/n16/config.mk), which takes release 1.0's and
# overrides what differs
LEVEL_CONFIG ?= flow/config.mk
include $(LEVEL_CONFIG)
include tools/tools.mk
include tools/power.mk
include tools/lint.mk

export DESIGN_TOP RTL_FILES SDC_FUNC SDC_SHIFT TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES FAST_LIB_FILES RC_FILE DONT_USE_CELLS
export CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_SPAN_MID_HEIGHT
export SCAN_FLOP_MAP SCAN_CHAINS_DSP SCAN_CHAINS_RING SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT
export GRID_FOLLOWPIN_WIDTH GRID_STRAP_WIDTH GRID_STRAP_PITCH GRID_STRAP_OFFSET GRID_MACRO_STRAP_WIDTH GRID_MACRO_STRAP_PITCH
export PLACE_DENSITY PLACE_SEED

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
SIGNOFF_CONFIG := signoff/im2c.toml
include scripts/checks.mk
export SYNTH_DIR FLOW_DIR

.PHONY: signoff signoff-im2c signoff-im2c_mbist release function handoff report-placed report-placed-corners equivalence all synth floorplan place ci check-placed early check-floorplan test-check-floorplan images power-sources clean-flow FORCE
.DEFAULT_GOAL := all
all: handoff

# Stage inputs by content: a stage reruns when the sum of its inputs and
# settings changes, whatever the files' dates say.
# $(1) stage, $(2) input files, $(3) setting names
define content_sum
$(FLOW_DIR)/$(1).sum: FORCE $(2) | $(FLOW_DIR)
	@{ md5sum $(2) | cut -c1-32; $(foreach v,$(3),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

$(FLOW_DIR) $(SYNTH_DIR):
	mkdir -p $@

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_NETLIST
$(eval $(call content_sum,synth,tools/synth.tcl $(RTL_FILES) $(SDC_FUNC),DONT_USE_CELLS SLOW_LIB_FILES))
$(SYNTH_NETLIST): $(FLOW_DIR)/synth.sum | $(SYNTH_DIR)
	@start=$$(date +%s); $(call synthesize,$(SYNTH_DIR)); echo "synthesis $$(( $$(date +%s) - start ))" > $(FLOW_DIR)/synth.seconds
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log
	@python3 scripts/count_cells.py $(SYNTH_DIR)/cells.rpt
synth: $(SYNTH_NETLIST)

# Layout stages, each saving its database
STAGES := 1_floorplan 2_scan_swap 3_power_grid 4_place_global 5_scan_stitch 6_place_detail
STAGE_SCRIPT_1_floorplan := flow/floorplan_pins.tcl
STAGE_SCRIPT_2_scan_swap := flow/scan_swap.tcl
STAGE_SCRIPT_3_power_grid := flow/power_grid.tcl
STAGE_SCRIPT_4_place_global := flow/place_global.tcl
STAGE_SCRIPT_5_scan_stitch := flow/scan_stitch.tcl
STAGE_SCRIPT_6_place_detail := flow/place_detail.tcl
STAGE_INPUT_1_floorplan := $(SYNTH_NETLIST)
STAGE_INPUT_2_scan_swap := $(FLOW_DIR)/1_floorplan.odb
STAGE_INPUT_3_power_grid := $(FLOW_DIR)/2_scan_swap.odb
STAGE_INPUT_4_place_global := $(FLOW_DIR)/3_power_grid.odb
STAGE_INPUT_5_scan_stitch := $(FLOW_DIR)/4_place_global.odb
STAGE_INPUT_6_place_detail := $(FLOW_DIR)/5_scan_stitch.odb
STAGE_SETTINGS_1_floorplan := CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_SPAN_MID_HEIGHT SCAN_FLOP_MAP FLOORPLAN_BASE FLOORPLAN_BASE_SUM PIN_SHAPES PIN_SHAPES_SUM
STAGE_SETTINGS_2_scan_swap := SCAN_FLOP_MAP
STAGE_SETTINGS_3_power_grid := GRID_FOLLOWPIN_WIDTH GRID_STRAP_WIDTH GRID_STRAP_PITCH GRID_STRAP_OFFSET GRID_MACRO_STRAP_WIDTH GRID_MACRO_STRAP_PITCH
STAGE_SETTINGS_4_place_global := PLACE_DENSITY PLACE_SEED
STAGE_SETTINGS_5_scan_stitch := SCAN_CHAINS_DSP SCAN_CHAINS_RING SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT
STAGE_SETTINGS_6_place_detail :=
COMMON_INPUTS := flow/open.tcl $(SDC_FUNC)

define layout_stage
$(eval $(call content_sum,$(1),$(STAGE_SCRIPT_$(1)) $(STAGE_INPUT_$(1)) $(COMMON_INPUTS),$(STAGE_SETTINGS_$(1)) SLOW_LIB_FILES MACRO_LEFS))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@echo "running $(1)"
	@start=$$$$(date +%s); \
	STAGE_INPUT=$(STAGE_INPUT_$(1)) STAGE_OUTPUT=$$@ STAGE_NAME=$(1) $$(call run_layout,$(STAGE_SCRIPT_$(1)),$(FLOW_DIR)/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(FLOW_DIR)/$(1).seconds
endef
$(foreach s,$(STAGES),$(eval $(call layout_stage,$(s))))

include flow/back.mk
include flow/views.mk
include flow/eco_mbist.mk
include flow/eco_mbist2.mk
include flow/eco_mbist2_checks.mk
include flow/n16.mk
include flow/n13.mk
include flow/n16_checks.mk
include flow/n16_power.mk
include flow/n16_lp.mk
include flow/n16_lp_power.mk
include flow/n16_eco.mk
include scripts/compare.mk
include scripts/compare_netlist.mk
include scripts/lint.mk

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/6_place_detail.odb

# Placed checks: unconstrained endpoints, unmatched constraints, illegal
# memories and open supplies, on the legalized placement
check-placed: $(FLOW_DIR)/6_place_detail.odb
	@STAGE_INPUT=$< $(call run_layout,flow/check_placed.tcl,$(FLOW_DIR)/check_placed.log)
	@grep -E "^(memory|open supply|supply|placed checks)" $(FLOW_DIR)/check_placed.log
	@$(call find_unmatched,$(FLOW_DIR)/check_placed.log)
	@$(call find_gaps,$(FLOW_DIR)/check_placed.log)
	@echo "no unmatched constraint, no unconstrained endpoint"

# Constraints and taps of the placed layout, by the sign-off command
PLACED_DEF := $(FLOW_DIR)/6_place_detail.def
early: $(FLOW_DIR)/6_place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_DIR)/early

# Floorplan and scan targets of the placed layout
CHECK_LEFS := $(SC_LEF) $(MACRO_LEFS)
FLOORPLAN_CHECK_DB ?= $(FLOW_DIR)/6_place_detail.odb
FLOORPLAN_CHECK_DEF ?= $(PLACED_DEF)
FLOORPLAN_REFERENCE_DEF ?= $(FLOW_DIR)/2_scan_swap.def
check-floorplan: $(FLOORPLAN_CHECK_DB)
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_DEF) --floorplan $(FLOORPLAN_REFERENCE_DEF) --config $(LEVEL_CONFIG) --lef $(CHECK_LEFS)

# The floorplan check must fail on a known bad layout
test-check-floorplan: | $(FLOW_DIR)
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def --lef $(CHECK_LEFS) \
	    --pin-order tests/cases/floorplan_bad/pin_order.txt > $(FLOW_DIR)/floorplan_bad.log; then \
	    cat $(FLOW_DIR)/floorplan_bad.log; echo "floorplan check passed a bad layout"; exit 1; fi
	@grep -q "FAIL  u_bank0 south-west corner" $(FLOW_DIR)/floorplan_bad.log
	@grep -q "FAIL  1 pins tx_" $(FLOW_DIR)/floorplan_bad.log
	@grep -q "FAIL  1 chains" $(FLOW_DIR)/floorplan_bad.log
	@grep -q "FAIL  0 pins on the north edge in the order of .*, first difference at position 0: none where" $(FLOW_DIR)/floorplan_bad.log
	@grep -q "FAIL  4 pins on the south edge in the order of .*, first difference at position 0: tx_i\[0\] where" $(FLOW_DIR)/floorplan_bad.log
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_sync_bad/placed.def --lef $(CHECK_LEFS) > $(FLOW_DIR)/floorplan_sync_bad.log; then \
	    cat $(FLOW_DIR)/floorplan_sync_bad.log; echo "floorplan check passed a synchronizer that feeds another register"; exit 1; fi
	@grep -q "ok    chain 0: 3 flops, complete True" $(FLOW_DIR)/floorplan_sync_bad.log
	@grep -q "FAIL  chain 0: u_sync.meta feeds only the next flop" $(FLOW_DIR)/floorplan_sync_bad.log
	@echo "floorplan check fails on the bad layouts as it should"

# Function checks of the sign-off command on the RTL and the bench, with
# coverage from RTL freeze on
function:
	signoff run signoff/im2c.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration: the function checks of level im2c_n16_lp with
# mutants and coverage, its flow through placement with the early sign-off
# and the placed checks, the equivalence of its placed netlist with its
# RTL, the lockstep comparison with release 2.0, the RTL lint of the five
# RTLs (release 2.3 has release 2.2's), release 1.0's function checks on the
# released RTL, the derivative's RTL at 13 terms on its own case, and the
# bad-input tests of the project's scripts. The placed and
# equivalence checks of releases 1.0 and 2.0 run in make signoff, and the
# function checks of releases 1.1, 1.2 and 2.0 in their whole sign-off runs.
ci: lp-function lp-check-placed lp-early lp-check-floorplan lp-equivalence function n13-function test-check-floorplan \
    test-check-top-names test-count-units test-eco-netlist test-power-breakdown test-power-units \
    compare-lockstep test-compare lint test-lint test-check-lp-arcs test-hold-probe test-power-levers \
    test-check-eco-nets test-frozen-except-eco

# Checks of release 1.0's placed layout, which CI ran until the derivative
# came in. The released levels' function checks are part of their whole
# sign-off runs.
.PHONY: released-checks
released-checks: check-placed early check-floorplan equivalence test-check-scan-hold

# Equivalence of the placed netlist with the RTL
EQ_DIR := build/eq
$(FLOW_DIR)/6_place_detail.v: $(FLOW_DIR)/6_place_detail.odb
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/write_netlist.tcl,$(FLOW_DIR)/write_netlist.log)
equivalence: $(FLOW_DIR)/6_place_detail.v
	$(call equivalence,$(EQ_DIR),$<)

# Placed timing by unit and pipeline stage
report-placed: $(FLOW_DIR)/6_place_detail.odb
	@STAGE_INPUT=$< $(call run_layout,flow/report_placed.tcl,$(FLOW_DIR)/report_placed.log)
	@grep -A6 -E "^(unit|stage) " $(FLOW_DIR)/report_placed.log | grep -E "^(unit|stage) |MET|VIOLATED"

# Placed timing at each corner and in each mode, one corner a session,
# with ideal clocks (the tree comes later)
PLACED_CORNERS_DIR := $(FLOW_DIR)/placed_corners
report-placed-corners: $(FLOW_DIR)/6_place_detail.odb
	@mkdir -p $(PLACED_CORNERS_DIR)
	@rm -f $(PLACED_CORNERS_DIR)/summary.txt
	@for mode in func shift; do \
	  for corner in slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C; do \
	    name=$${corner%%:*}; rest=$${corner#*:}; cells=$${rest%%:*}; macros=$${rest#*:}; \
	    log=$(PLACED_CORNERS_DIR)/$$mode.$$name.log; \
	    STAGE_INPUT=$< CORNER_SDC=constraints/$$mode.sdc CORNER_MODE=$$mode CORNER_NAME=$$name \
	    CORNER_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$${cells}.lib $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_$${macros}.lib)" \
	      $(call run_layout,flow/report_placed_corners.tcl,$$log); \
	    grep '^PLACED_CORNER ' $$log >> $(PLACED_CORNERS_DIR)/summary.txt || { echo "no result line in $$log"; exit 1; }; \
	  done; done
	@cat $(PLACED_CORNERS_DIR)/summary.txt
	@test $$(grep -c '^PLACED_CORNER ' $(PLACED_CORNERS_DIR)/summary.txt) -eq 6

# Power feeds of the sign-off configuration, from the placed layout
power-sources: $(FLOW_DIR)/6_place_detail.odb
	python3 scripts/power_sources.py $(PLACED_DEF) $(SIGNOFF_CONFIG) 100

# Pictures of the floorplan and the placement
images: $(FLOW_DIR)/3_power_grid.odb $(FLOW_DIR)/6_place_detail.odb
	@IMAGE_RESOLUTION=2.0 IMAGE_DEF=$(FLOW_DIR)/3_power_grid.def IMAGE_PNG=$(FLOW_DIR)/floorplan.png $(call run_view,flow/image.tcl,$(FLOW_DIR)/image_floorplan.log)
	@IMAGE_RESOLUTION=2.0 IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(FLOW_DIR)/placement.png $(call run_view,flow/image.tcl,$(FLOW_DIR)/image_placement.log)
	@ls $(FLOW_DIR)/*.png

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sum $(FLOW_DIR)/*.log

FORCE:

# Whole sign-off: every result from the RTL to the GDS and the views, the
# sign-off command, and the project's own checks on the routed layout. Both
# always run to the end, and the target fails unless both pass.
SIGNOFF_DIR := build/signoff/im2c
SIGNOFF_LOG := build/signoff/im2c.log
# --record renews runs/signoff.csv from the run
SIGNOFF_OPTIONS ?=
ROUTED_CHECKS := CHECK_DB=$(FLOW_DIR)/12_finish.odb CHECK_SPEF=$(VIEW_DIR)/$(DESIGN_TOP).slow.spef
signoff-im2c: back
	-$(MAKE) checks $(ROUTED_CHECKS)
	mkdir -p $(dir $(SIGNOFF_LOG))
	-signoff run signoff/im2c.toml --out $(SIGNOFF_DIR) $(SIGNOFF_OPTIONS) 2>&1 | tee $(SIGNOFF_LOG)
	-python3 scripts/run_times.py $(FLOW_DIR) $(SIGNOFF_DIR)/report.json > build/signoff/run_times.txt 2>&1
	@echo "sign-off: $$(grep '^SIGNOFF' $(SIGNOFF_LOG) | tail -1)"
	@echo "own checks:"
	@cat $(CHECKS_DIR)/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) && ! grep -q FAIL $(CHECKS_DIR)/verdicts.txt

# All six levels: release 1.0's layout, the memory test ECO of release 1.1
# on it, the second ECO of release 1.2 on that, the derivative im2c_n16
# (release 2.0), its lower-power layout im2c_n16_lp (releases 2.1 and 2.2)
# and the ECO of release 2.3 on release 2.2 (im2c_n16_eco). The six
# layouts, the placed checks of releases 1.0 and 2.0 and the own checks of
# the derivatives and of releases 1.0 and 1.1 are made first, the levels
# under change ahead of the others. The sign-off command then runs in two
# lanes of 7 cores each, so that no more than two levels run at once and
# no two derivatives run side by side: three levels ran a 47 GB machine out
# of memory (run 18), and so did two derivatives together with the kit's
# extra DRC rules (run 30). One lane takes im2c_n16_lp, im2c_n16_eco, which
# starts from it, and im2c_n16, and the other im2c, im2c_mbist and
# im2c_mbist2. Release 1.2's own checks follow, as its ECO check reads that
# level's sign-off power and bench log. Each runs to its end, and the
# target fails unless every level gives SIGNOFF PASS and every own check
# passes.
SIGNOFF_LEVELS := im2c_n16_lp im2c_n16_eco im2c im2c_mbist im2c_mbist2 im2c_n16
SIGNOFF_LANE_CORES := 7
signoff:
	$(MAKE) lp-back
	$(MAKE) n16eco-back
	$(MAKE) back eco-back eco-source eco-synth eco-netlist
	$(MAKE) eco2-back eco2-source eco2-synth eco2-netlist
	$(MAKE) n16-back
	mkdir -p build/signoff
	-$(LP_MAKE) checks $(LP_ROUTED_CHECKS)
	-$(N16ECO_MAKE) checks $(N16ECO_ROUTED_CHECKS)
	-$(MAKE) released-checks > build/signoff/released_checks.log 2>&1; echo "release 1.0's placed checks: exit $$?" | tee -a build/signoff/released_checks.log
	-$(N16_MAKE) check-placed early check-floorplan equivalence > build/signoff/released_checks_n16.log 2>&1; \
	    echo "release 2.0's placed checks: exit $$?" | tee -a build/signoff/released_checks_n16.log
	-$(MAKE) checks $(ROUTED_CHECKS)
	-$(MAKE) eco-checks
	-$(N16_MAKE) checks $(N16_ROUTED_CHECKS)
	mkdir -p $(dir $(SIGNOFF_LOG))
	-{ signoff run signoff/im2c_n16_lp.toml -j $(SIGNOFF_LANE_CORES) --out $(LP_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(LP_SIGNOFF_LOG) 2>&1; \
	   signoff run signoff/im2c_n16_eco.toml -j $(SIGNOFF_LANE_CORES) --out $(N16ECO_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(N16ECO_SIGNOFF_LOG) 2>&1; \
	   signoff run signoff/im2c_n16.toml -j $(SIGNOFF_LANE_CORES) --out $(N16_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(N16_SIGNOFF_LOG) 2>&1; } & \
	    { signoff run signoff/im2c.toml -j $(SIGNOFF_LANE_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOG) 2>&1; \
	      signoff run signoff/im2c_mbist.toml -j $(SIGNOFF_LANE_CORES) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(ECO_SIGNOFF_LOG) 2>&1; \
	      signoff run signoff/im2c_mbist2.toml -j $(SIGNOFF_LANE_CORES) --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(ECO2_SIGNOFF_LOG) 2>&1; } & \
	    wait
	-$(MAKE) eco2-checks
	-$(MAKE) power-breakdown
	-python3 scripts/run_times.py $(FLOW_DIR) $(SIGNOFF_DIR)/report.json > build/signoff/run_times.txt 2>&1
	-python3 scripts/run_times.py $(ECO_FLOW_DIR) $(ECO_SIGNOFF_DIR)/report.json synth patch $(ECO_STAGES) > build/signoff/run_times_mbist.txt 2>&1
	-python3 scripts/run_times.py $(ECO2_FLOW_DIR) $(ECO2_SIGNOFF_DIR)/report.json synth patch $(ECO2_STAGES) > build/signoff/run_times_mbist2.txt 2>&1
	-python3 scripts/run_times.py $(N16_FLOW_DIR) $(N16_SIGNOFF_DIR)/report.json > build/signoff/run_times_n16.txt 2>&1
	-python3 scripts/run_times.py $(LP_FLOW_DIR) $(LP_SIGNOFF_DIR)/report.json > build/signoff/run_times_n16_lp.txt 2>&1
	-python3 scripts/run_times.py $(N16ECO_FLOW_DIR) $(N16ECO_SIGNOFF_DIR)/report.json $(N16ECO_STAGES) > build/signoff/run_times_n16_eco.txt 2>&1
	@cat $(LP_SIGNOFF_LOG) $(N16ECO_SIGNOFF_LOG) $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(ECO2_SIGNOFF_LOG) $(N16_SIGNOFF_LOG)
	@echo "own checks, im2c_n16_lp:"
	@cat $(LP_DIR)/checks/verdicts.txt
	@echo "own checks, im2c_n16_eco:"
	@cat $(N16ECO_DIR)/checks/verdicts.txt
	@echo "own checks, im2c:"
	@cat $(CHECKS_DIR)/verdicts.txt
	@echo "own checks, im2c_mbist:"
	@cat $(ECO_CHECKS_DIR)/verdicts.txt
	@echo "own checks, im2c_mbist2:"
	@cat $(ECO2_CHECKS_DIR)/verdicts.txt
	@echo "own checks, im2c_n16:"
	@cat $(N16_DIR)/checks/verdicts.txt
	@echo "sign-off of the six levels:"
	@grep -h '^SIGNOFF' $(LP_SIGNOFF_LOG) $(N16ECO_SIGNOFF_LOG) $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(ECO2_SIGNOFF_LOG) $(N16_SIGNOFF_LOG)
	@grep -q '^SIGNOFF PASS' $(LP_SIGNOFF_LOG) && grep -q '^SIGNOFF PASS' $(N16ECO_SIGNOFF_LOG) && grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) && grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG) && \
	    grep -q '^SIGNOFF PASS' $(ECO2_SIGNOFF_LOG) && grep -q '^SIGNOFF PASS' $(N16_SIGNOFF_LOG) && \
	    ! grep -q FAIL $(LP_DIR)/checks/verdicts.txt && ! grep -q FAIL $(N16ECO_DIR)/checks/verdicts.txt && ! grep -q FAIL $(CHECKS_DIR)/verdicts.txt && \
	    ! grep -q FAIL $(ECO_CHECKS_DIR)/verdicts.txt && ! grep -q FAIL $(ECO2_CHECKS_DIR)/verdicts.txt && \
	    ! grep -q FAIL $(N16_DIR)/checks/verdicts.txt && \
	    grep -q 'exit 0' build/signoff/released_checks.log && grep -q 'exit 0' build/signoff/released_checks_n16.log

# Release run: the sign-off command's release bars, nothing may be open
release:
	$(MAKE) signoff SIGNOFF_OPTIONS=--release
