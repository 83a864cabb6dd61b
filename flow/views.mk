# Timing views in scan shift mode

# For a level whose settings ask for them (SHIFT_VIEWS = yes): each corner's
# parasitics as its functional view extracted them, the shift constraints
# without driving cells, and file and library names that carry scan_shift,
# so that they can't be taken for the functional views. The slow session
# also writes the mode's constraints.
SHIFT_VIEWS ?=
VIEW_SDC_SHIFT := $(VIEW_DIR)/shift_without_drivers.sdc
$(VIEW_SDC_SHIFT): $(SDC_SHIFT) | $(VIEW_DIR)
	grep -v '^set_driving_cell' $< > $@
$(VIEW_DIR)/scan_shift.%.done: $(VIEW_DIR)/%.done $(VIEW_SDC_SHIFT)
	@STAGE_INPUT=$(FLOW_DIR)/12_finish.odb VIEW_KIND=$* VIEW_MODE=scan_shift VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC_SHIFT) \
	    VIEW_LIB_FILES="$(if $(filter slow,$*),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	    $(call run_layout,flow/views.tcl,$(VIEW_DIR)/scan_shift.$*.log)
	@$(call stamp_view,$(VIEW_DIR)/$(DESIGN_TOP).scan_shift.$*.lib,/*,*/)
	@touch $@
views: $(if $(SHIFT_VIEWS),$(VIEW_DIR)/scan_shift.slow.done $(VIEW_DIR)/scan_shift.fast.done)
