# Layout after placement

# Clock tree
MACRO_CLOCK_LEAD := 0.7
MACRO_TAP_REACH := 700

# Timing repair
SETUP_MARGIN := 0.05
HOLD_MARGIN := 0.1

# Global routing
ROUTE_ADJUST_METAL1 := 0.8
ROUTE_ADJUST_METAL2 := 0.65
ROUTE_ADJUST_METAL3 := 0.5
ROUTE_ADJUST_UPPER := 0.15
ANTENNA_MARGIN := 30

# Routed ECO
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_ROUNDS := 2

# Finish
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export MACRO_CLOCK_LEAD MACRO_TAP_REACH SETUP_MARGIN HOLD_MARGIN
export ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ANTENNA_MARGIN
export RCX_RULES ECO_ROUNDS FILL_CELLS

.PHONY: cts route finish gds views image readme-image back
back: gds views image

# Layout stages after placement
# Timing repair reads the shift constraints as well, for hold on the chains.
COMMON_INPUTS += $(SDC_SHIFT)
BACK_STAGES := 7_cts 8_repair_timing 9_route_global 10_route_detail 11_eco 12_finish
STAGE_SCRIPT_7_cts := flow/cts.tcl
STAGE_SCRIPT_8_repair_timing := flow/repair_timing.tcl
STAGE_SCRIPT_9_route_global := flow/route_global.tcl
STAGE_SCRIPT_10_route_detail := flow/route_detail.tcl
STAGE_SCRIPT_11_eco := flow/eco.tcl
STAGE_SCRIPT_12_finish := flow/finish.tcl
STAGE_INPUT_7_cts := $(FLOW_DIR)/6_place_detail.odb
STAGE_INPUT_8_repair_timing := $(FLOW_DIR)/7_cts.odb
STAGE_INPUT_9_route_global := $(FLOW_DIR)/8_repair_timing.odb
STAGE_INPUT_10_route_detail := $(FLOW_DIR)/9_route_global.odb
STAGE_INPUT_11_eco := $(FLOW_DIR)/10_route_detail.odb
STAGE_INPUT_12_finish := $(FLOW_DIR)/11_eco.odb
STAGE_SETTINGS_7_cts := MACRO_CLOCK_LEAD MACRO_TAP_REACH MACRO_HALO CTS_TOOL_OPTIONS
STAGE_SETTINGS_8_repair_timing := SETUP_MARGIN HOLD_MARGIN FAST_LIB_FILES
STAGE_SETTINGS_9_route_global := ROUTE_ADJUST_METAL1 ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER \
    ANTENNA_MARGIN SETUP_MARGIN HOLD_MARGIN FAST_LIB_FILES
STAGE_SETTINGS_10_route_detail :=
STAGE_SETTINGS_11_eco := RCX_RULES ECO_ROUNDS SETUP_MARGIN HOLD_MARGIN FAST_LIB_FILES
STAGE_SETTINGS_12_finish := FILL_CELLS SCAN_ENABLE_FANOUT
$(foreach s,$(BACK_STAGES),$(eval $(call layout_stage,$(s))))

cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/10_route_detail.odb
finish: $(FLOW_DIR)/12_finish.odb

# Final layout for sign-off, written beside the last stage's database.
# Rules below depend on the database, which make remakes, and not on the
# DEF, which has no recipe of its own and so would keep its old date.
FINAL_DEF := $(FLOW_DIR)/12_finish.def
FINAL_DB := $(FLOW_DIR)/12_finish.odb

# Layout stream: the routed DEF merged with the cells' and memories' GDS
GDS_FILE := $(FLOW_DIR)/$(DESIGN_TOP).gds
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(call kit_view,gds/$(m).gds))
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
$(GDS_FILE): $(FINAL_DB) flow/gds.py
	@echo "streaming $@"
	@klayout -zz -r flow/gds.py -rd def=$(FINAL_DEF) -rd out=$@ -rd map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log
gds: $(GDS_FILE)

# Hand-off views
# Each corner's Liberty and SPEF come from a session of their own, so that
# no view takes delays from the other corner. The views' SDC leaves out the
# driving cells, which would count the slow library's buffer into every arc.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_SDC := $(VIEW_DIR)/func_without_drivers.sdc
$(VIEW_DIR):
	mkdir -p $@
$(VIEW_SDC): $(SDC_FUNC) | $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@
$(VIEW_DIR)/layout.done: $(FLOW_DIR)/12_finish.odb $(VIEW_SDC) flow/views.tcl
	@STAGE_INPUT=$< VIEW_KIND=layout VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	    $(call run_layout,flow/views.tcl,$(VIEW_DIR)/layout.log)
	@touch $@
$(VIEW_DIR)/%.done: $(FLOW_DIR)/12_finish.odb $(VIEW_SDC) flow/views.tcl
	@STAGE_INPUT=$< VIEW_KIND=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) \
	    VIEW_LIB_FILES="$(if $(filter slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	    $(call run_layout,flow/views.tcl,$(VIEW_DIR)/$*.log)
	@touch $@
views: $(VIEW_DIR)/layout.done $(VIEW_DIR)/slow.done $(VIEW_DIR)/fast.done
	@ls $(VIEW_DIR)

# Picture of the routed layout
ROUTED_PNG := $(FLOW_DIR)/routed.png
$(ROUTED_PNG): $(FINAL_DB) flow/image.tcl
	@IMAGE_RESOLUTION=2.0 IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ $(call run_view,flow/image.tcl,$(FLOW_DIR)/image_routed.log)
image: $(ROUTED_PNG)

# Small picture of the routed layout for the README, committed
readme-image: $(FINAL_DB) flow/image.tcl
	@mkdir -p doc/images
	@IMAGE_RESOLUTION=3.0 IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=doc/images/layout.png \
	    $(call run_view,flow/image.tcl,$(FLOW_DIR)/image_readme.log)
	@ls -l doc/images/layout.png
