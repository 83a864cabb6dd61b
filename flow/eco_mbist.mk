# Memory test ECO on the released layout

# The released RTL, bench and model stay as they are. The patches in
# eco/mbist apply to a copy under build/, from which the patched design is
# simulated, synthesized and put into the finished layout.
ECO_DIR := build/eco/mbist
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/mbist/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CASES := mbist
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco-source eco-synth eco-function eco-patch test-eco-netlist test-eco-insert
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
	    echo "synthesis $$(( $$(date +%s) - start ))" > $(ECO_DIR)/synth.seconds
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
	echo "netlist difference $$(( $$(date +%s) - start ))" > $(ECO_DIR)/patch.seconds
	@tail -8 $(ECO_PATCH_DIR)/eco_netlist.log
eco-patch: $(ECO_PATCH)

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
