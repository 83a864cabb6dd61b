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

