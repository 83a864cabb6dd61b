# RTL lint of the five levels

# Each level is read as its design description lists it. The kit's models
# are read beside it, and their warnings are counted but not judged. A level
# fails on an implicit net, an undriven signal, an error, and every warning
# that scripts/lint_waivers.py does not name.
LINT_DIR ?= build/lint
LINT_LEVELS := im2c im2c_mbist im2c_mbist2 im2c_n16 im2c_n16_lp
LINT_DESIGN_im2c := design.json
LINT_DESIGN_im2c_mbist := $(ECO_DESIGN)
LINT_DESIGN_im2c_mbist2 := $(ECO2_DESIGN)
LINT_DESIGN_im2c_n16 := $(N16_DESIGN)
LINT_DESIGN_im2c_n16_lp := $(LP_DESIGN)
LINT_MODELS = $(KIT_CELL_MODELS) $(KIT_MEMORY_MODELS)
lint_top = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(1))

.PHONY: lint test-lint $(addprefix lint-,$(LINT_LEVELS))
lint: $(addprefix lint-,$(LINT_LEVELS))

# $(1) level, $(2) design description, $(3) output folder, $(4) folder moves of the RTL (--move)
define lint_level
	@rm -rf $(3) && mkdir -p $(3)
	@python3 scripts/lint.py list --level $(1) --design $(2) $(4) --models $(LINT_MODELS) --output $(3)/files.f
	@$(call lint_rtl,$(call lint_top,$(2)),$(3)/files.f,$(3)/lint.log)
	@python3 scripts/lint.py judge --level $(1) --design $(2) $(4) --models $(LINT_MODELS) \
	    --log $(3)/lint.log --status $(3)/lint.log.status --report $(3)/lint.rpt
endef

define lint_target
lint-$(1): $(LINT_DESIGN_$(1))
	$$(call lint_level,$(1),$(LINT_DESIGN_$(1)),$(LINT_DIR)/$(1))
endef
$(foreach level,$(LINT_LEVELS),$(eval $(call lint_target,$(level))))

# The lint must fail on release 2.1's RTL with the reciprocal's gate test
# enable on an undeclared net, as in the first patch of that release, and
# with that input left open
LINT_TEST_DIR ?= $(LINT_DIR)/test
LINT_TEST_CASES := implicit_net open_input
test-lint: $(LP_DESIGN)
	@for case in $(LINT_TEST_CASES); do \
	    echo "lint test $$case"; \
	    rm -rf $(LINT_TEST_DIR)/$$case && mkdir -p $(LINT_TEST_DIR)/$$case/src && cp -r $(LP_SRC)/rtl $(LINT_TEST_DIR)/$$case/src/ && \
	    patch -s -p1 -d $(LINT_TEST_DIR)/$$case/src < $(CASES)/lint_$$case/rtl.patch || exit 1; \
	    if $(MAKE) --no-print-directory lint-case LINT_CASE_DIR=$(LINT_TEST_DIR)/$$case > $(LINT_TEST_DIR)/$$case.log 2>&1; then \
	        cat $(LINT_TEST_DIR)/$$case.log; echo "lint passed the case $$case"; exit 1; fi; \
	    grep '^LINT FAIL' $(LINT_TEST_DIR)/$$case.log; \
	done
	@grep -q '^LINT FAIL im2c_n16_lp: implicit net test_en at $(LINT_TEST_DIR)/implicit_net/src/rtl/rls_reciprocal.sv:[0-9]*:' \
	    $(LINT_TEST_DIR)/implicit_net.log || { cat $(LINT_TEST_DIR)/implicit_net.log; echo "lint did not name the implicit net"; exit 1; }
	@grep -q '^LINT FAIL im2c_n16_lp: warning PINCONNECTEMPTY at $(LINT_TEST_DIR)/open_input/src/rtl/rls_core.sv:[0-9]* is not waived' \
	    $(LINT_TEST_DIR)/open_input.log || { cat $(LINT_TEST_DIR)/open_input.log; echo "lint did not name the open input"; exit 1; }
	@echo "lint fails on the implicit net and on the open input as it should"

# One test case: release 2.1's RTL read from LINT_CASE_DIR
.PHONY: lint-case
lint-case: $(LP_DESIGN)
	$(call lint_level,im2c_n16_lp,$(LP_DESIGN),$(LINT_CASE_DIR)/lint,--move $(LP_SRC)/rtl $(LINT_CASE_DIR)/src/rtl)
