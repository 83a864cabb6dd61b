# Second memory test ECO, release 1.2, on release 1.1's layout

# The patches of eco/mbist2 apply after those of eco/mbist, to a copy of the
# released files of its own
ECO2_DIR := build/eco/mbist2
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/mbist2/*.patch))
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SIGNOFF_DIR := build/signoff/im2c_mbist2
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco2-source eco2-synth eco2-function
$(ECO2_DIR) $(ECO2_DIR)/synth:
	mkdir -p $@

# Patched copy, redone when a patch or a copied file changes
$(ECO2_DIR)/source.sum: FORCE | $(ECO2_DIR)
	@{ md5sum $(ECO2_PATCHES) scripts/eco_design.py | cut -c1-32; find $(ECO_COPIED) -type f | sort | xargs md5sum | cut -c1-32; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the second patched copy changed"; fi
$(ECO2_DESIGN): $(ECO2_DIR)/source.sum
	@test -n "$(wildcard eco/mbist2/*.patch)" || { echo "no patch in eco/mbist2"; exit 1; }
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	@find $(ECO2_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left rejects"; exit 1; } || true
	cd $(ECO2_SRC) && python3 model/gen_cases.py $(ECO_CASES) > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	python3 scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@
eco2-source: $(ECO2_DESIGN)

# Patched RTL, synthesized with the released script and settings
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
$(ECO2_DIR)/synth.sum: FORCE $(ECO2_DESIGN) | $(ECO2_DIR)
	@{ md5sum tools/synth.tcl $(ECO2_RTL_FILES) $(SDC_FUNC) | cut -c1-32; echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)'; echo 'SLOW_LIB_FILES=$(SLOW_LIB_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the second patched synthesis changed"; fi
$(ECO2_SYNTH_NETLIST): $(ECO2_DIR)/synth.sum | $(ECO2_SYNTH_DIR)
	@start=$$(date +%s); RTL_FILES='$(ECO2_RTL_FILES)' SYNTH_DIR=$(ECO2_SYNTH_DIR) $(call synthesize,$(ECO2_SYNTH_DIR)); \
	    mkdir -p $(ECO2_FLOW_DIR); echo "synth $$(( $$(date +%s) - start ))" > $(ECO2_FLOW_DIR)/synth.seconds
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2_SYNTH_DIR)/synth.log
eco2-synth: $(ECO2_SYNTH_NETLIST)

# Function checks of the sign-off command on release 1.2's RTL and bench
eco2-function: $(ECO2_DESIGN)
	signoff run signoff/im2c_mbist2.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_mbist2


.PHONY: eco2-patch eco2-netlist eco2-equivalence eco2-layout eco2-gds eco2-views eco2-views-commit eco2-image eco2-back eco2-frozen-except test-eco2-chains

# Netlist difference against release 1.1: the changed cones, the engines'
# clock gates with the registers that move behind them, and the registers
# that release 1.2 renames or drops. New cones reuse logic of release 1.1's
# finished layout where it is equal by structure, and their cells and nets
# take names of their own, apart from those of the first ECO.
ECO2_START_DB := $(ECO_FINAL_DB)
ECO2_PATCH_DIR := $(ECO2_DIR)/patch
ECO2_PATCH := $(ECO2_PATCH_DIR)/eco_patch.tcl
ECO2_DIFFERENCE_OPTIONS := --gated-clocks --replace-registers --prefix eco2
$(ECO2_PATCH_DIR):
	mkdir -p $@
$(ECO2_PATCH_DIR)/start.v: $(ECO2_START_DB) | $(ECO2_PATCH_DIR)
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/write_netlist.tcl,$(ECO2_PATCH_DIR)/start_netlist.log)
$(ECO2_PATCH): $(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO2_PATCH_DIR)/start.v scripts/eco_netlist.py
	@start=$$(date +%s); \
	python3 scripts/eco_netlist.py --released $(ECO_SYNTH_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
	    --liberty $(SLOW_LIB_FILES) --scan-map "$(SCAN_FLOP_MAP)" --start-netlist $(ECO2_PATCH_DIR)/start.v \
	    $(ECO2_DIFFERENCE_OPTIONS) --out $@ --report $(ECO2_PATCH_DIR)/eco_netlist.rpt > $(ECO2_PATCH_DIR)/eco_netlist.log 2>&1 \
	    || { tail -20 $(ECO2_PATCH_DIR)/eco_netlist.log; exit 1; }; \
	mkdir -p $(ECO2_FLOW_DIR); echo "patch $$(( $$(date +%s) - start ))" > $(ECO2_FLOW_DIR)/patch.seconds
	@tail -10 $(ECO2_PATCH_DIR)/eco_netlist.log
eco2-patch: $(ECO2_PATCH)

# Reference netlist of the second ECO's layout: release 1.1's reference
# netlist with the same logic change
ECO2_NETLIST_DIR := $(ECO2_DIR)/netlist
ECO2_NETLIST := $(ECO2_NETLIST_DIR)/$(DESIGN_TOP).v
$(ECO2_NETLIST_DIR):
	mkdir -p $@
$(ECO2_NETLIST_DIR)/eco_patch.tcl: $(ECO_SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_netlist.py | $(ECO2_NETLIST_DIR)
	@python3 scripts/eco_netlist.py --released $(ECO_SYNTH_NETLIST) --patched $(ECO2_SYNTH_NETLIST) \
	    --liberty $(SLOW_LIB_FILES) --scan-map "$(SCAN_FLOP_MAP)" --start-netlist $(ECO_NETLIST) \
	    $(ECO2_DIFFERENCE_OPTIONS) --out $@ --report $(ECO2_NETLIST_DIR)/eco_netlist.rpt > $(ECO2_NETLIST_DIR)/eco_netlist.log 2>&1 \
	    || { tail -20 $(ECO2_NETLIST_DIR)/eco_netlist.log; exit 1; }
	@tail -9 $(ECO2_NETLIST_DIR)/eco_netlist.log
$(ECO2_NETLIST_DIR)/eco.odb: $(ECO_NETLIST) $(ECO2_NETLIST_DIR)/eco_patch.tcl flow/eco_mbist2/insert.tcl
	@STAGE_INPUT=$(ECO_NETLIST) STAGE_OUTPUT=$@ ECO_PATCH=$(ECO2_NETLIST_DIR)/eco_patch.tcl \
	    $(call run_layout,flow/eco_mbist2/insert.tcl,$(ECO2_NETLIST_DIR)/insert.log)
	@grep -E "^(added|released cells|replaced|unit .*behind)" $(ECO2_NETLIST_DIR)/insert.log
$(ECO2_NETLIST): $(ECO2_NETLIST_DIR)/eco.odb flow/eco_mbist/netlist.tcl
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/eco_mbist/netlist.tcl,$(ECO2_NETLIST_DIR)/netlist.log)
eco2-netlist: $(ECO2_NETLIST)

# Release 1.1's cells and nets, and its register clock arrivals at both
# corners, which tell the second ECO's changes from release 1.1
ECO2_RELEASED := $(ECO2_FLOW_DIR)/released.txt
ECO2_REFERENCE := $(ECO2_FLOW_DIR)/reference_clock.txt
$(ECO2_FLOW_DIR):
	mkdir -p $@
$(ECO2_RELEASED): $(ECO2_START_DB) flow/eco_mbist/released.tcl flow/eco_mbist/keys.tcl | $(ECO2_FLOW_DIR)
	@STAGE_INPUT=$< ECO_RELEASED=$@ $(call run_layout,flow/eco_mbist/released.tcl,$(ECO2_FLOW_DIR)/released.log)
	@tail -1 $(ECO2_FLOW_DIR)/released.log
$(ECO2_REFERENCE): $(ECO2_START_DB) $(ECO2_RELEASED) flow/eco_mbist2/reference.tcl flow/eco_mbist2/open.tcl flow/eco_mbist/open.tcl $(SDC_FUNC)
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ ECO_REFERENCE=$@ ECO_RELEASED=$(ECO2_RELEASED) \
	    $(call run_layout,flow/eco_mbist2/reference.tcl,$(ECO2_FLOW_DIR)/reference.log)
	@grep -E "^(wrote|slow corner|fast corner)" $(ECO2_FLOW_DIR)/reference.log

# Stage inputs by content
# $(1) stage, $(2) input files, $(3) setting names
define eco2_content_sum
$(ECO2_FLOW_DIR)/$(1).sum: FORCE $(2) | $(ECO2_FLOW_DIR)
	@{ md5sum $(2) | cut -c1-32; $(foreach v,$(3),echo '$(v)=$($(v))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# Layout stages, each saving its database: the logic change, placement of
# the new cells, the gates' clock trees, the scan chains, repair with
# routing, the routed checks, the trim of the new clock buffers on routed
# wires and the finish. Placement and repair are those of the first ECO,
# run against release 1.1's cells and nets.
ECO2_STAGES := 1_logic 2_place 3_clock 4_scan 5_repair 6_route 6_clock_trim 7_finish
ECO2_SCRIPT_1_logic := flow/eco_mbist2/insert.tcl
ECO2_SCRIPT_2_place := flow/eco_mbist/place.tcl
ECO2_SCRIPT_3_clock := flow/eco_mbist2/clock.tcl
ECO2_SCRIPT_4_scan := flow/eco_mbist2/scan.tcl
ECO2_SCRIPT_5_repair := flow/eco_mbist/repair.tcl
ECO2_SCRIPT_6_route := flow/eco_mbist2/route.tcl
ECO2_SCRIPT_6_clock_trim := flow/eco_mbist2/clock_trim.tcl
ECO2_SCRIPT_7_finish := flow/eco_mbist2/finish.tcl
ECO2_INPUT_1_logic := $(ECO2_START_DB)
ECO2_INPUT_2_place := $(ECO2_FLOW_DIR)/1_logic.odb
ECO2_INPUT_3_clock := $(ECO2_FLOW_DIR)/2_place.odb
ECO2_INPUT_4_scan := $(ECO2_FLOW_DIR)/3_clock.odb
ECO2_INPUT_5_repair := $(ECO2_FLOW_DIR)/4_scan.odb
ECO2_INPUT_6_route := $(ECO2_FLOW_DIR)/5_repair.odb
ECO2_INPUT_6_clock_trim := $(ECO2_FLOW_DIR)/6_route.odb
ECO2_INPUT_7_finish := $(ECO2_FLOW_DIR)/6_clock_trim.odb
ECO2_SETTINGS_1_logic :=
ECO2_SETTINGS_2_place := SCAN_FLOP_MAP FILL_CELLS
ECO2_SETTINGS_3_clock :=
ECO2_SETTINGS_4_scan := SCAN_CHAINS_DSP SCAN_CHAINS_RING SYNC_FIRST_STAGE SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT
ECO2_SETTINGS_5_repair := RCX_RULES ECO_ROUNDS SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 \
    ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER
ECO2_SETTINGS_6_route := RCX_RULES ANTENNA_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER
ECO2_SETTINGS_6_clock_trim := RCX_RULES ANTENNA_MARGIN HOLD_MARGIN ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 \
    ROUTE_ADJUST_UPPER
ECO2_SETTINGS_7_finish := RCX_RULES FILL_CELLS SCAN_ENABLE_FANOUT
ECO2_COMMON_INPUTS := flow/eco_mbist/open.tcl flow/eco_mbist/keys.tcl flow/eco_mbist2/open.tcl $(ECO2_RELEASED) $(ECO2_REFERENCE) \
    $(SDC_FUNC) $(SDC_SHIFT)
ECO2_EXTRA_INPUTS_1_logic := $(ECO2_PATCH)
ECO2_EXTRA_INPUTS_4_scan := flow/eco_mbist2/chains.tcl

define eco2_stage
$(eval $(call eco2_content_sum,$(1),$(ECO2_SCRIPT_$(1)) $(ECO2_INPUT_$(1)) $(ECO2_EXTRA_INPUTS_$(1)) $(ECO2_COMMON_INPUTS),$(ECO2_SETTINGS_$(1)) SLOW_LIB_FILES FAST_LIB_FILES MACRO_LEFS))
$(ECO2_FLOW_DIR)/$(1).odb: $(ECO2_FLOW_DIR)/$(1).sum
	@echo "running second ECO stage $(1)"
	@start=$$$$(date +%s); \
	STAGE_INPUT=$(ECO2_INPUT_$(1)) STAGE_OUTPUT=$$@ ECO_PATCH=$(ECO2_PATCH) ECO_RELEASED=$(ECO2_RELEASED) ECO_REFERENCE=$(ECO2_REFERENCE) \
	    $$(call run_layout,$(ECO2_SCRIPT_$(1)),$(ECO2_FLOW_DIR)/$(1).log); \
	echo "$(1) $$$$(( $$$$(date +%s) - start ))" > $(ECO2_FLOW_DIR)/$(1).seconds
	@grep -E "^(unit|added|replaced|removed|this stage|against the release|slow corner|fast corner|u_.*(fed from|branches)|chain [0-9]+:|[0-9]+ (port|clock|gated))" $(ECO2_FLOW_DIR)/$(1).log || true
endef
$(foreach s,$(ECO2_STAGES),$(eval $(call eco2_stage,$(s))))

ECO2_FINAL_DB := $(ECO2_FLOW_DIR)/7_finish.odb
ECO2_FINAL_DEF := $(ECO2_FLOW_DIR)/7_finish.def
eco2-layout: $(ECO2_FINAL_DB)

# Layout stream
ECO2_GDS := $(ECO2_FLOW_DIR)/$(DESIGN_TOP).gds
$(ECO2_GDS): $(ECO2_FINAL_DB) flow/gds.py
	@echo "streaming $@"
	@klayout -zz -r flow/gds.py -rd def=$(ECO2_FINAL_DEF) -rd out=$@ -rd map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" > $(ECO2_FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO2_FLOW_DIR)/gds.log
eco2-gds: $(ECO2_GDS)

# Hand-off views, each corner in a session of its own; the macro keeps its name
ECO2_VIEW_DIR := $(ECO2_FLOW_DIR)/views
ECO2_VIEW_SDC := $(ECO2_VIEW_DIR)/func_without_drivers.sdc
$(ECO2_VIEW_DIR):
	mkdir -p $@
$(ECO2_VIEW_SDC): $(SDC_FUNC) | $(ECO2_VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@
$(ECO2_VIEW_DIR)/layout.done: $(ECO2_FINAL_DB) $(ECO2_VIEW_SDC) flow/views.tcl
	@STAGE_INPUT=$< VIEW_KIND=layout VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_SDC=$(ECO2_VIEW_SDC) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(call run_layout,flow/views.tcl,$(ECO2_VIEW_DIR)/layout.log)
	@$(call stamp_view,$(ECO2_VIEW_DIR)/$(DESIGN_TOP).lef,#)
	@touch $@
$(ECO2_VIEW_DIR)/%.done: $(ECO2_FINAL_DB) $(ECO2_VIEW_SDC) flow/views.tcl
	@STAGE_INPUT=$< VIEW_KIND=$* VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_SDC=$(ECO2_VIEW_SDC) \
	    VIEW_LIB_FILES="$(if $(filter slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	    $(call run_layout,flow/views.tcl,$(ECO2_VIEW_DIR)/$*.log)
	@$(call stamp_view,$(ECO2_VIEW_DIR)/$(DESIGN_TOP).$*.lib,/*,*/)
	@touch $@
eco2-views: $(ECO2_VIEW_DIR)/layout.done $(ECO2_VIEW_DIR)/slow.done $(ECO2_VIEW_DIR)/fast.done
	@ls $(ECO2_VIEW_DIR)

# Committed copies of the second ECO's abstract and timing views
ECO2_COMMITTED_VIEWS := views/im2c_mbist2
eco2-views-commit: eco2-views
	@mkdir -p $(ECO2_COMMITTED_VIEWS)
	@cp $(addprefix $(ECO2_VIEW_DIR)/,$(COMMITTED_VIEWS)) $(ECO2_COMMITTED_VIEWS)/
	@ls -l $(addprefix $(ECO2_COMMITTED_VIEWS)/,$(COMMITTED_VIEWS))

# Picture of the routed layout
ECO2_PNG := $(ECO2_FLOW_DIR)/routed.png
$(ECO2_PNG): $(ECO2_FINAL_DB) flow/image.tcl
	@IMAGE_RESOLUTION=2.0 IMAGE_DEF=$(ECO2_FINAL_DEF) IMAGE_PNG=$@ $(call run_view,flow/image.tcl,$(ECO2_FLOW_DIR)/image_routed.log)
eco2-image: $(ECO2_PNG)

eco2-back: eco2-gds eco2-views eco2-image

# Equivalence of the finished netlist with release 1.2's patched RTL
$(ECO2_FLOW_DIR)/7_finish.v: $(ECO2_FINAL_DB)
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call run_layout,flow/write_netlist.tcl,$(ECO2_FLOW_DIR)/write_netlist.log)
eco2-equivalence: private RTL_FILES = $(ECO2_RTL_FILES)
eco2-equivalence: private SYNTH_DIR = $(ECO2_SYNTH_DIR)
eco2-equivalence: $(ECO2_FLOW_DIR)/7_finish.v $(ECO2_SYNTH_NETLIST)
	$(call equivalence,$(ECO2_DIR)/eq,$<)

# Frozen exceptions of release 1.2's sign-off configuration, from the cells
# that the logic and clock stages removed
ECO2_REMOVED := $(ECO2_FLOW_DIR)/1_logic.removed_cells $(ECO2_FLOW_DIR)/3_clock.removed_cells
eco2-frozen-except: $(ECO2_FLOW_DIR)/3_clock.odb
	python3 scripts/frozen_except_mbist2.py signoff/im2c_mbist2.toml $(ECO2_REMOVED)

# The chain check must fail on a gated flop at a chain end
test-eco2-chains: $(ECO2_FLOW_DIR)/4_scan.odb
	@STAGE_INPUT=$< STAGE_OUTPUT=$(ECO2_FLOW_DIR)/bad_chain.odb ECO_RELEASED=$(ECO2_RELEASED) ECO_REFERENCE=$(ECO2_REFERENCE) \
	    $(call run_layout,flow/eco_mbist2/bad_chain.tcl,$(ECO2_FLOW_DIR)/bad_chain.log)
	@grep -q "chain problem: chain 0 starts or ends on gated flop" $(ECO2_FLOW_DIR)/bad_chain.log
	@grep "chain problem" $(ECO2_FLOW_DIR)/bad_chain.log
	@echo "chain check fails on the gated chain end as it should"
