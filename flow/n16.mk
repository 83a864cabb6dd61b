# Derivative im2c_n16: release 1.2's RTL at the full term set, a layout of its own

# The derivative's sources are release 1.2's patched copy (the patches of
# eco/mbist and eco/mbist2) with the patches of derivative/n16 on top: the
# top named im2c_n16 with NUM_TERMS 16 by default, the bench on that top and
# on cases of its own, and the model at 16 terms. The released files stay
# as they are. Every run's case is built by the model at 16 terms into
# tests/cases/n16 of the copy.
N16_DIR := build/n16
N16_SRC := $(N16_DIR)/src
N16_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivative/n16/*.patch))
N16_DESIGN := $(N16_DIR)/design.json
N16_CASES := workload resets ring align adapt skip saturation latency ringreset dcshift clamp mbist
N16_CONFIG := flow/n16/config.mk
N16_SIGNOFF_DIR := build/signoff/im2c_n16
N16_SIGNOFF_LOG := build/signoff/im2c_n16.log

.PHONY: n16-source n16-function
$(N16_DIR):
	mkdir -p $@

# Patched copy, redone when a patch or a copied file changes
$(N16_DIR)/source.sum: FORCE | $(N16_DIR)
	@{ md5sum $(N16_PATCHES) scripts/eco_design.py | cut -c1-32; find $(ECO_COPIED) -type f | sort | xargs md5sum | cut -c1-32; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the derivative's copy changed"; fi
$(N16_DESIGN): $(N16_DIR)/source.sum
	@test -n "$(wildcard derivative/n16/*.patch)" || { echo "no patch in derivative/n16"; exit 1; }
	rm -rf $(N16_SRC) && mkdir -p $(N16_SRC)
	cp -r $(ECO_COPIED) $(N16_SRC)/
	@for patch in $(N16_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(N16_SRC) < $$patch || exit 1; done
	@find $(N16_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left rejects"; exit 1; } || true
	@echo "building the cases at 16 terms: $(N16_CASES)"
	@mkdir -p $(N16_DIR)/cases_logs
	@cd $(N16_SRC) && pids=; for name in $(N16_CASES); do python3 model/gen_cases.py $$name > ../cases_logs/$$name.log 2>&1 & pids="$$pids $$!"; done; \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    for name in $(N16_CASES); do head -2 ../cases_logs/$$name.log | tail -1; done; \
	    test $$status = 0 || { echo "a case failed to build, see $(N16_DIR)/cases_logs"; exit 1; }
	python3 scripts/eco_design.py $(N16_SRC)/design.json $(N16_SRC) $@
n16-source: $(N16_DESIGN)
