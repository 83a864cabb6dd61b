# Derivative im2c_n16 checks

.PHONY: check-top-names test-check-top-names

# The GDS reader needs the klayout module, which the EDA Python carries.
TOP_NAMES_PYTHON := $(or $(PYTHON_EXE),python3)
TOP_NAMES_LOG = $(CHECKS_DIR)/top_names.log

# Top name of every view of the level under build
# Run it with LEVEL_CONFIG=flow/n16/config.mk for the derivative. Under
# release 1.0's settings it checks im2c's views in build/flow.
TOP_NAMES_VIEWS = --netlist $(SYNTH_NETLIST) $(VIEW_DIR)/$(DESIGN_TOP).v --def $(FINAL_DEF) --gds $(GDS_FILE) \
    --lef $(VIEW_DIR)/$(DESIGN_TOP).lef --liberty $(VIEW_DIR)/$(DESIGN_TOP).slow.lib $(VIEW_DIR)/$(DESIGN_TOP).fast.lib \
    $(if $(SHIFT_VIEWS),$(VIEW_DIR)/$(DESIGN_TOP).scan_shift.slow.lib $(VIEW_DIR)/$(DESIGN_TOP).scan_shift.fast.lib) \
    --spef $(VIEW_DIR)/$(DESIGN_TOP).slow.spef $(VIEW_DIR)/$(DESIGN_TOP).fast.spef --sdc $(VIEW_DIR)/$(DESIGN_TOP).sdc \
    $(if $(SHIFT_VIEWS),$(VIEW_DIR)/$(DESIGN_TOP).scan_shift.sdc)
check-top-names: | $(CHECKS_DIR)
	@$(TOP_NAMES_PYTHON) scripts/check_top_names.py --top $(DESIGN_TOP) $(TOP_NAMES_VIEWS) 2>&1 | tee $(TOP_NAMES_LOG)
	@grep -q '^TOP_NAMES PASS' $(TOP_NAMES_LOG) || { grep -q '^TOP_NAMES FAIL' $(TOP_NAMES_LOG) || echo "TOP_NAMES FAIL no verdict in $(TOP_NAMES_LOG)"; exit 1; }

# The check must pass the good views and fail every bad one
TOP_NAMES_CASE := tests/cases/top_names_bad
TOP_NAMES_TEST_DIR = $(CHECKS_DIR)/top_names_test
top_names_case = $(TOP_NAMES_PYTHON) scripts/check_top_names.py --top im2c_n16 $(1) > $(TOP_NAMES_TEST_DIR)/$(2).log 2>&1
expect_line = grep -qF -- '$(1)' $(TOP_NAMES_TEST_DIR)/$(2).log || { echo "missing in $(2).log: $(1)"; exit 1; }
test-check-top-names: | $(CHECKS_DIR)
	@rm -rf $(TOP_NAMES_TEST_DIR) && mkdir -p $(TOP_NAMES_TEST_DIR)
	@$(TOP_NAMES_PYTHON) $(TOP_NAMES_CASE)/make_gds.py $(TOP_NAMES_TEST_DIR)

	@echo "top names: every view names im2c_n16"
	@$(call top_names_case,--netlist $(TOP_NAMES_CASE)/netlist_good.v --def $(TOP_NAMES_CASE)/good.def \
	    --gds $(TOP_NAMES_TEST_DIR)/good.gds --lef $(TOP_NAMES_CASE)/good.lef --liberty $(TOP_NAMES_CASE)/good.lib \
	    --spef $(TOP_NAMES_CASE)/good.spef --sdc $(TOP_NAMES_CASE)/good.sdc,good) \
	    || { cat $(TOP_NAMES_TEST_DIR)/good.log; echo "top-name check failed the good views"; exit 1; }
	@$(call expect_line,ok    netlist  top module im2c_n16 (2 modules),good)
	@$(call expect_line,TOP_NAMES PASS 7 views name im2c_n16,good)

	@echo "top names: netlist, SPEF and SDC left at im2c"
	@if $(call top_names_case,--netlist $(TOP_NAMES_CASE)/netlist_old_top.v --def $(TOP_NAMES_CASE)/good.def \
	    --gds $(TOP_NAMES_TEST_DIR)/good.gds --lef $(TOP_NAMES_CASE)/good.lef --liberty $(TOP_NAMES_CASE)/good.lib \
	    --spef $(TOP_NAMES_CASE)/old_design.spef --sdc $(TOP_NAMES_CASE)/old_design.sdc,mixed); then \
	    cat $(TOP_NAMES_TEST_DIR)/mixed.log; echo "top-name check passed a netlist named im2c"; exit 1; fi
	@$(call expect_line,FAIL  netlist  top module im2c (2 modules),mixed)
	@$(call expect_line,ok    def      DESIGN im2c_n16,mixed)
	@$(call expect_line,ok    gds      top cell im2c_n16 (2 cells),mixed)
	@$(call expect_line,ok    lef      MACRO im2c_n16 CLASS BLOCK,mixed)
	@$(call expect_line,ok    liberty  cell im2c_n16 (library im2c_n16_slow),mixed)
	@$(call expect_line,FAIL  spef     *DESIGN im2c  ,mixed)
	@$(call expect_line,FAIL  sdc      current_design im2c  ,mixed)
	@$(call expect_line,TOP_NAMES FAIL 3 of 7 views,mixed)

	@echo "top names: every view bad"
	@if $(call top_names_case,--netlist $(TOP_NAMES_CASE)/netlist_old_top.v $(TOP_NAMES_CASE)/netlist_twice.v \
	    --def $(TOP_NAMES_CASE)/old_design.def $(TOP_NAMES_CASE)/no_design.def \
	    --gds $(TOP_NAMES_TEST_DIR)/old_top.gds $(TOP_NAMES_TEST_DIR)/two_tops.gds $(TOP_NAMES_TEST_DIR)/truncated.gds $(TOP_NAMES_CASE)/good.def \
	    --lef $(TOP_NAMES_CASE)/old_macro.lef $(TOP_NAMES_CASE)/core_class.lef --liberty $(TOP_NAMES_CASE)/old_cell.lib \
	    --spef $(TOP_NAMES_CASE)/old_design.spef $(TOP_NAMES_CASE)/no_design.spef $(TOP_NAMES_CASE)/absent.spef \
	    --sdc $(TOP_NAMES_CASE)/old_design.sdc,bad); then \
	    cat $(TOP_NAMES_TEST_DIR)/bad.log; echo "top-name check passed bad views"; exit 1; fi
	@$(call expect_line,FAIL  netlist  top module im2c (2 modules),bad)
	@$(call expect_line,FAIL  netlist  2 modules named im2c_n16,bad)
	@$(call expect_line,FAIL  def      DESIGN im2c  ,bad)
	@$(call expect_line,FAIL  def      cannot read: no DESIGN statement,bad)
	@$(call expect_line,FAIL  gds      top cell im2c (2 cells),bad)
	@$(call expect_line,FAIL  gds      top cell im2c$(comma) im2c_n16 (3 cells),bad)
	@$(call expect_line,FAIL  gds      cannot read: Unexpected end-of-file,bad)
	@$(call expect_line,FAIL  gds      cannot read: not a GDS stream,bad)
	@$(call expect_line,FAIL  lef      MACRO im2c CLASS BLOCK,bad)
	@$(call expect_line,FAIL  lef      no MACRO of CLASS BLOCK (1 macro),bad)
	@$(call expect_line,FAIL  liberty  cell im2c (library im2c_n16_fast),bad)
	@$(call expect_line,FAIL  spef     *DESIGN im2c  ,bad)
	@$(call expect_line,FAIL  spef     cannot read: no *DESIGN in the header,bad)
	@$(call expect_line,FAIL  spef     cannot read: missing,bad)
	@$(call expect_line,FAIL  sdc      current_design im2c  ,bad)
	@$(call expect_line,TOP_NAMES FAIL 15 of 15 views,bad)

	@echo "top names: no DEF given"
	@if $(call top_names_case,--netlist $(TOP_NAMES_CASE)/netlist_good.v --gds $(TOP_NAMES_TEST_DIR)/good.gds \
	    --lef $(TOP_NAMES_CASE)/good.lef --liberty $(TOP_NAMES_CASE)/good.lib --spef $(TOP_NAMES_CASE)/good.spef,no_def); then \
	    cat $(TOP_NAMES_TEST_DIR)/no_def.log; echo "top-name check passed without a DEF"; exit 1; fi
	@$(call expect_line,FAIL  def      no file given,no_def)
	@$(call expect_line,TOP_NAMES FAIL 1 of 6 views,no_def)
	@echo "top-name check passes the good views and fails each bad one as it should"
