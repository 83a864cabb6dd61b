# Memory test ECO on the released layout

# The released RTL, bench and model stay as they are. The patches in
# eco/mbist apply to a copy under build/, from which the patched design is
# simulated, synthesized and put into the finished layout.
ECO_DIR := build/eco/mbist
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL_DB := $(ECO_FLOW_DIR)/7_finish.odb
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/mbist/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CASES := mbist
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco-readme-image eco-source eco-synth eco-function eco-patch test-eco-netlist test-eco-insert eco-netlist eco-equivalence eco-layout eco-gds eco-views eco-views-commit eco-image eco-back
$(ECO_DIR) $(ECO_DIR)/synth:
	mkdir -p $@

# Patched copy, redone when a patch or a copied file changes
$(ECO_DIR)/source.sum: FORCE | $(ECO_DIR)
	@{ md5sum $(ECO_PATCHES) scripts/eco_design.py | cut -c1-32; find $(ECO_COPIED) -type f | sort | xargs md5sum | cut -c1-32; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patched copy changed"; fi
$(ECO_DESIGN): $(ECO_DIR)/source.sum
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/mbist"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left rejects"; exit 1; } || true
	cd $(ECO_SRC) && python3 model/gen_cases.py $(ECO_CASES) > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@
eco-source: $(ECO_DESIGN)

# Patched RTL, synthesized with the released script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
$(ECO_DIR)/synth.sum: FORCE $(ECO_DESIGN) | $(ECO_DIR)
	@{ md5sum tools/synth.tcl $(ECO_RTL_FILES) $(SDC_FUNC) | cut -c1-32; echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)'; echo 'SLOW_LIB_FILES=$(SLOW_LIB_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patched synthesis changed"; fi
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.sum | $(ECO_SYNTH_DIR)
	@start=$$(date +%s); RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_SYNTH_DIR) $(call synthesize,$(ECO_SYNTH_DIR)); \
	    mkdir -p $(ECO_DIR)/flow; echo "synth $$(( $$(date +%s) - start ))" > $(ECO_DIR)/flow/synth.seconds
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/synth.log
eco-synth: $(ECO_SYNTH_NETLIST)

# Function checks of the sign-off command on the patched RTL and bench
eco-function: $(ECO_DESIGN)
	signoff run signoff/im2c_mbist.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_mbist

# Netlist difference: new registers, the changed endpoints and their new
# cones, as insertion data for the database. New cones reuse logic of the
# finished layout where it is equal by structure, which a netlist written
# from that database shows.
ECO_START_DB := $(FLOW_DIR)/12_finish.odb
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/eco_patch.tcl
$(ECO_PATCH_DIR):
	mkdir -p $@
$(ECO_PATCH_DIR)/start.v: $(ECO_START_DB) | $(ECO_PATCH_DIR)
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/write_netlist.tcl,$(ECO_PATCH_DIR)/start_netlist.log)
$(ECO_PATCH): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_PATCH_DIR)/start.v scripts/eco_netlist.py
	@start=$$(date +%s); \
	python3 scripts/eco_netlist.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --liberty $(SLOW_LIB_FILES) --scan-map "$(SCAN_FLOP_MAP)" --start-netlist $(ECO_PATCH_DIR)/start.v \
	    --out $@ --report $(ECO_PATCH_DIR)/eco_netlist.rpt > $(ECO_PATCH_DIR)/eco_netlist.log 2>&1 \
	    || { tail -20 $(ECO_PATCH_DIR)/eco_netlist.log; exit 1; }; \
	mkdir -p $(ECO_DIR)/flow; echo "patch $$(( $$(date +%s) - start ))" > $(ECO_DIR)/flow/patch.seconds
	@tail -8 $(ECO_PATCH_DIR)/eco_netlist.log
eco-patch: $(ECO_PATCH)

# Reference netlist of the ECO's layout: the released synthesis with the
# same logic change, new cones from the patched synthesis. The patched
# synthesis restructures unchanged multipliers, whose equality with the
# layout's the sign-off's equivalence cannot decide within its limits, so
# the layout is compared with this netlist, and the patched RTL with both.
ECO_NETLIST_DIR := $(ECO_DIR)/netlist
ECO_NETLIST := $(ECO_NETLIST_DIR)/$(DESIGN_TOP).v
$(ECO_NETLIST_DIR):
	mkdir -p $@
$(ECO_NETLIST_DIR)/eco_patch.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_netlist.py | $(ECO_NETLIST_DIR)
	@python3 scripts/eco_netlist.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --liberty $(SLOW_LIB_FILES) --scan-map "$(SCAN_FLOP_MAP)" --start-netlist $(SYNTH_NETLIST) \
	    --out $@ --report $(ECO_NETLIST_DIR)/eco_netlist.rpt > $(ECO_NETLIST_DIR)/eco_netlist.log 2>&1 \
	    || { tail -20 $(ECO_NETLIST_DIR)/eco_netlist.log; exit 1; }
	@tail -7 $(ECO_NETLIST_DIR)/eco_netlist.log
$(ECO_NETLIST_DIR)/eco.odb: $(SYNTH_NETLIST) $(ECO_NETLIST_DIR)/eco_patch.tcl flow/eco_mbist/insert.tcl
	@STAGE_INPUT=$(SYNTH_NETLIST) STAGE_OUTPUT=$@ ECO_PATCH=$(ECO_NETLIST_DIR)/eco_patch.tcl \
	    $(call run_layout,flow/eco_mbist/insert.tcl,$(ECO_NETLIST_DIR)/insert.log)
	@grep -E "^(added|released cells)" $(ECO_NETLIST_DIR)/insert.log
$(ECO_NETLIST): $(ECO_NETLIST_DIR)/eco.odb flow/eco_mbist/netlist.tcl
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/eco_mbist/netlist.tcl,$(ECO_NETLIST_DIR)/netlist.log)
eco-netlist: $(ECO_NETLIST)

# Equivalence of the ECO's final netlist with the patched RTL, as for the
# release's placed netlist
$(ECO_FLOW_DIR)/7_finish.v: $(ECO_FINAL_DB)
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/write_netlist.tcl,$(ECO_FLOW_DIR)/write_netlist.log)
eco-equivalence: private RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence: private SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-equivalence: $(ECO_FLOW_DIR)/7_finish.v $(ECO_SYNTH_NETLIST)
	$(call equivalence,$(ECO_DIR)/eq,$<)

# The netlist difference must fail on a netlist with an unknown cell
test-eco-netlist: | $(ECO_DIR)
	@if python3 scripts/eco_netlist.py --released tests/cases/eco_unknown_cell/released.v \
	    --patched tests/cases/eco_unknown_cell/patched.v --liberty $(SLOW_LIB_FILES) --scan-map "$(SCAN_FLOP_MAP)" \
	    --out $(ECO_DIR)/eco_unknown_cell.tcl > $(ECO_DIR)/eco_unknown_cell.log 2>&1; then \
	    cat $(ECO_DIR)/eco_unknown_cell.log; echo "netlist difference passed a netlist with an unknown cell"; exit 1; fi
	@grep -q "unknown cell sg13g2_mystery_1" $(ECO_DIR)/eco_unknown_cell.log
	@echo "netlist difference fails on the unknown cell as it should"

# The insertion must refuse data that names a cell the database lacks
test-eco-insert: $(ECO_START_DB) | $(ECO_DIR)
	@if (STAGE_INPUT=$(ECO_START_DB) STAGE_OUTPUT=$(ECO_DIR)/bad_reference.odb ECO_PATCH=tests/cases/eco_bad_reference/eco_patch.tcl \
	    $(call run_layout,flow/eco_mbist/insert.tcl,$(ECO_DIR)/bad_reference.log)) > /dev/null; then \
	    echo "insertion took data with a missing cell"; exit 1; fi
	@grep -q 'leaf cell u_regs.no_such_register$$_DFF_P_ is missing' $(ECO_DIR)/bad_reference.log
	@test ! -e $(ECO_DIR)/bad_reference.odb
	@echo "insertion refuses the missing cell as it should"

# Released cells and nets, which tell the ECO's changes from the release
ECO_RELEASED := $(ECO_FLOW_DIR)/released.txt
export ECO_RELEASED
$(ECO_FLOW_DIR):
	mkdir -p $@
$(ECO_RELEASED): $(ECO_START_DB) flow/eco_mbist/released.tcl flow/eco_mbist/keys.tcl | $(ECO_FLOW_DIR)
	@STAGE_INPUT=$< $(call run_layout,flow/eco_mbist/released.tcl,$(ECO_FLOW_DIR)/released.log)
	@tail -1 $(ECO_FLOW_DIR)/released.log

# Released registers' clock insertion on extracted wires, the range that
# the new registers are held to
ECO_RELEASED_RANGE := $(ECO_FLOW_DIR)/released_range.tcl
export ECO_RELEASED_RANGE
$(ECO_RELEASED_RANGE): $(ECO_START_DB) $(ECO_RELEASED) flow/eco_mbist/released_range.tcl flow/eco_mbist/open.tcl flow/eco_mbist/keys.tcl
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ $(call run_layout,flow/eco_mbist/released_range.tcl,$(ECO_FLOW_DIR)/released_range.log)
	@grep "insertion" $(ECO_FLOW_DIR)/released_range.log

# Stage inputs by content, as for the release's stages
# $(1) stage, $(2) input files, $(3) setting names
define eco_content_sum
$(ECO_FLOW_DIR)/$(1).sum: FORCE $(2) | $(ECO_FLOW_DIR)
	@{ md5sum $(2) | cut -c1-32; $(foreach v,$(3),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# Layout stages, each saving its database: the logic change, placement of
# the new cells, their clock, the scan chains, repair with routing, the
# routed checks, the trim of the new clock buffers on routed wires and the
# finish
ECO_STAGES := 1_logic 2_place 3_clock 4_scan 5_repair 6_route 6_clock_trim 7_finish
ECO_SCRIPT_1_logic := flow/eco_mbist/insert.tcl
ECO_SCRIPT_2_place := flow/eco_mbist/place.tcl
ECO_SCRIPT_3_clock := flow/eco_mbist/clock.tcl
ECO_SCRIPT_4_scan := flow/eco_mbist/scan.tcl
ECO_SCRIPT_5_repair := flow/eco_mbist/repair.tcl
ECO_SCRIPT_6_route := flow/eco_mbist/route.tcl
ECO_SCRIPT_6_clock_trim := flow/eco_mbist/clock_trim.tcl
ECO_SCRIPT_7_finish := flow/eco_mbist/finish.tcl
ECO_INPUT_1_logic := $(ECO_START_DB)
ECO_INPUT_2_place := $(ECO_FLOW_DIR)/1_logic.odb
ECO_INPUT_3_clock := $(ECO_FLOW_DIR)/2_place.odb
ECO_INPUT_4_scan := $(ECO_FLOW_DIR)/3_clock.odb
ECO_INPUT_5_repair := $(ECO_FLOW_DIR)/4_scan.odb
ECO_INPUT_6_route := $(ECO_FLOW_DIR)/5_repair.odb
ECO_INPUT_6_clock_trim := $(ECO_FLOW_DIR)/6_route.odb
ECO_INPUT_7_finish := $(ECO_FLOW_DIR)/6_clock_trim.odb
ECO_SETTINGS_1_logic :=
ECO_SETTINGS_2_place := SCAN_FLOP_MAP FILL_CELLS
ECO_SETTINGS_3_clock :=
ECO_SETTINGS_4_scan := SCAN_CHAINS_DSP SCAN_CHAINS_RING SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT
ECO_SETTINGS_5_repair := RCX_RULES ECO_ROUNDS SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 \
    ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER
ECO_SETTINGS_6_route := RCX_RULES ANTENNA_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER
ECO_SETTINGS_6_clock_trim := RCX_RULES ANTENNA_MARGIN HOLD_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 \
    ROUTE_ADJUST_UPPER
ECO_SETTINGS_7_finish := RCX_RULES FILL_CELLS SCAN_ENABLE_FANOUT
ECO_COMMON_INPUTS := flow/eco_mbist/open.tcl flow/eco_mbist/keys.tcl $(ECO_RELEASED) $(ECO_RELEASED_RANGE) $(SDC_FUNC) $(SDC_SHIFT)
ECO_EXTRA_INPUTS_1_logic := $(ECO_PATCH)

define eco_stage
$(eval $(call eco_content_sum,$(1),$(ECO_SCRIPT_$(1)) $(ECO_INPUT_$(1)) $(ECO_EXTRA_INPUTS_$(1)) $(ECO_COMMON_INPUTS),$(ECO_SETTINGS_$(1)) SLOW_LIB_FILES FAST_LIB_FILES MACRO_LEFS))
$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/$(1).sum
	@echo "running ECO stage $(1)"
	@start=$$$$(date +%s); \
	STAGE_INPUT=$(ECO_INPUT_$(1)) STAGE_OUTPUT=$$@ ECO_PATCH=$(ECO_PATCH) $$(call run_layout,$(ECO_SCRIPT_$(1)),$(ECO_FLOW_DIR)/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(ECO_FLOW_DIR)/$(1).seconds
	@grep -E "^(unit|added|this stage|against the release|slow corner|fast corner|[0-9]+ insertions)" $(ECO_FLOW_DIR)/$(1).log || true
endef
$(foreach s,$(ECO_STAGES),$(eval $(call eco_stage,$(s))))

ECO_FINAL_DEF := $(ECO_FLOW_DIR)/7_finish.def
eco-layout: $(ECO_FINAL_DB)

# Layout stream of the ECO
ECO_GDS := $(ECO_FLOW_DIR)/$(DESIGN_TOP).gds
$(ECO_GDS): $(ECO_FINAL_DB) flow/gds.py
	@echo "streaming $@"
	@klayout -zz -r flow/gds.py -rd def=$(ECO_FINAL_DEF) -rd out=$@ -rd map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" > $(ECO_FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO_FLOW_DIR)/gds.log
eco-gds: $(ECO_GDS)

# Hand-off views of the ECO, each corner in a session of its own as for the release
ECO_VIEW_DIR := $(ECO_FLOW_DIR)/views
ECO_VIEW_SDC := $(ECO_VIEW_DIR)/func_without_drivers.sdc
$(ECO_VIEW_DIR):
	mkdir -p $@
$(ECO_VIEW_SDC): $(SDC_FUNC) | $(ECO_VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@
$(ECO_VIEW_DIR)/layout.done: $(ECO_FINAL_DB) $(ECO_VIEW_SDC) flow/views.tcl
	@STAGE_INPUT=$< VIEW_KIND=layout VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SDC=$(ECO_VIEW_SDC) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(call run_layout,flow/views.tcl,$(ECO_VIEW_DIR)/layout.log)
	@$(call stamp_view,$(ECO_VIEW_DIR)/$(DESIGN_TOP).lef,#)
	@touch $@
$(ECO_VIEW_DIR)/%.done: $(ECO_FINAL_DB) $(ECO_VIEW_SDC) flow/views.tcl
	@STAGE_INPUT=$< VIEW_KIND=$* VIEW_DIR=$(ECO_VIEW_DIR) VIEW_SDC=$(ECO_VIEW_SDC) \
	    VIEW_LIB_FILES="$(if $(filter slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	    $(call run_layout,flow/views.tcl,$(ECO_VIEW_DIR)/$*.log)
	@$(call stamp_view,$(ECO_VIEW_DIR)/$(DESIGN_TOP).$*.lib,/*,*/)
	@touch $@
eco-views: $(ECO_VIEW_DIR)/layout.done $(ECO_VIEW_DIR)/slow.done $(ECO_VIEW_DIR)/fast.done
	@ls $(ECO_VIEW_DIR)

# Committed copies of the ECO's abstract and timing views, beside those of
# release 1.0; the macro keeps its name
ECO_COMMITTED_VIEWS := views/im2c_mbist
eco-views-commit: eco-views
	@mkdir -p $(ECO_COMMITTED_VIEWS)
	@cp $(addprefix $(ECO_VIEW_DIR)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/
	@ls -l $(addprefix $(ECO_COMMITTED_VIEWS)/,$(COMMITTED_VIEWS))

# Picture of the routed ECO
ECO_PNG := $(ECO_FLOW_DIR)/routed.png
$(ECO_PNG): $(ECO_FINAL_DB) flow/image.tcl
	@IMAGE_RESOLUTION=2.0 IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=$@ $(call run_view,flow/image.tcl,$(ECO_FLOW_DIR)/image_routed.log)
eco-image: $(ECO_PNG)

eco-back: eco-gds eco-views eco-image

# ECO layout against release 1.0: no released cell moved or resized, removed
# cells only among the replaced ones, the abstract's pins unchanged, and the
# added cells counted by unit
ECO_REPLACED := $(ECO_FLOW_DIR)/1_logic.removed_cells
RELEASED_DEF := $(FLOW_DIR)/12_finish.def
check-eco: | $(CHECKS_DIR)
	@echo "comparing $(ECO_FINAL_DEF) with $(RELEASED_DEF)"
	@python3 scripts/eco_compare.py --released $(RELEASED_DEF) --eco $(ECO_FINAL_DEF) --released-lef views/im2c.lef \
	    --eco-lef $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef --replaced $(ECO_REPLACED) --report $(CHECKS_DIR)/eco.rpt \
	    --finish-log $(ECO_FLOW_DIR)/7_finish.log \
	    > $(CHECKS_DIR)/eco.log 2>&1 || true
	@grep -v '^ECO ' $(CHECKS_DIR)/eco.log || true
	@$(call judge,$(CHECKS_DIR)/eco.log,ECO)

# The comparison must fail on a moved cell, a removed cell that the patch
# did not replace and a changed pin shape
test-check-eco: $(ECO_FINAL_DB) | $(ECO_DIR)
	@awk '/^    - ANTENNA_1 /{sub(/\( [0-9]+ /, "( 0 ")} /^    - ANTENNA_10 /{next} {print}' $(ECO_FINAL_DEF) > $(ECO_DIR)/eco_bad.def
	@awk '/^  PIN clk_dsp/{pin=1} pin && /^ +RECT /{sub(/RECT +[0-9.]+/, "RECT 0.000"); pin=0} {print}' views/im2c.lef > $(ECO_DIR)/eco_bad.lef
	@if python3 scripts/eco_compare.py --released $(RELEASED_DEF) --eco $(ECO_DIR)/eco_bad.def --released-lef views/im2c.lef \
	    --eco-lef $(ECO_DIR)/eco_bad.lef --replaced $(ECO_REPLACED) --report $(ECO_DIR)/eco_bad.rpt \
	    --finish-log $(ECO_FLOW_DIR)/7_finish.log > $(ECO_DIR)/eco_bad.log 2>&1; then \
	    cat $(ECO_DIR)/eco_bad.log; echo "ECO comparison passed a bad layout"; exit 1; fi
	@grep -q "problem: released cell ANTENNA_1 moved" $(ECO_DIR)/eco_bad.log
	@grep -q "problem: released cell ANTENNA_10 (sg13g2_antennanp) removed but not a replaced cell" $(ECO_DIR)/eco_bad.log
	@grep -q "problem: pin clk_dsp differs" $(ECO_DIR)/eco_bad.log
	@echo "ECO comparison fails on the bad layout as it should"

# Project checks on the ECO's finished layout, with the patched RTL, the
# ECO's views and chains, and reports delivered to reports/im2c_mbist
ECO_CHECKS_DIR := build/checks_mbist
ECO_LAYOUT_SOURCES = $(LAYOUT_SOURCES) $(ECO_PATCHES) $(sort $(wildcard flow/eco_mbist/*.tcl)) scripts/eco_netlist.py
ECO_CHECK_SETTINGS = CHECK_DB=$(ECO_FINAL_DB) CHECK_FINAL_DB=$(ECO_FINAL_DB) CHECK_VIEW_DIR=$(ECO_VIEW_DIR) \
    CHECK_SPEF=$(ECO_VIEW_DIR)/$(DESIGN_TOP).slow.spef CHECKS_DIR=$(ECO_CHECKS_DIR) REPORTS_DIR=reports/im2c_mbist \
    CHECK_RTL_FILES="$(ECO_RTL_FILES)" STITCH_LOG=$(ECO_FLOW_DIR)/4_scan.log LAYOUT_SOURCES="$(ECO_LAYOUT_SOURCES)" \
    CHECKS="$(CHECKS) eco"
eco-checks: eco-back eco-source
	$(MAKE) checks $(ECO_CHECK_SETTINGS)

# Whole sign-off of release 1.1: the released layout, the ECO on it, the
# sign-off command and the project's checks on the ECO's layout
ECO_SIGNOFF_DIR := build/signoff/im2c_mbist
ECO_SIGNOFF_LOG := build/signoff/im2c_mbist.log
signoff-im2c_mbist: back eco-back eco-source eco-synth eco-netlist
	-$(MAKE) eco-checks
	mkdir -p $(dir $(ECO_SIGNOFF_LOG))
	-signoff run signoff/im2c_mbist.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) 2>&1 | tee $(ECO_SIGNOFF_LOG)
	-python3 scripts/run_times.py $(ECO_FLOW_DIR) $(ECO_SIGNOFF_DIR)/report.json synth patch $(ECO_STAGES) > build/signoff/run_times_mbist.txt 2>&1
	@echo "sign-off im2c_mbist: $$(grep '^SIGNOFF' $(ECO_SIGNOFF_LOG) | tail -1)"
	@echo "own checks on the ECO's layout:"
	@cat $(ECO_CHECKS_DIR)/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG) && ! grep -q FAIL $(ECO_CHECKS_DIR)/verdicts.txt

# Frozen exceptions of the ECO's sign-off configuration, from the cells that
# its logic stage removed
frozen-except: $(ECO_FLOW_DIR)/1_logic.odb
	python3 scripts/frozen_except.py $(ECO_REPLACED) signoff/im2c_mbist.toml

# Small picture of the ECO's routed layout for the README, committed
eco-readme-image: $(ECO_FINAL_DB) flow/image.tcl
	@mkdir -p doc/images
	@IMAGE_RESOLUTION=3.0 IMAGE_DEF=$(ECO_FINAL_DEF) IMAGE_PNG=doc/images/layout_mbist.png \
	    $(call run_view,flow/image.tcl,$(ECO_FLOW_DIR)/image_readme.log)
	@ls -l doc/images/layout_mbist.png
