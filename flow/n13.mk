# Derivative RTL at 13 terms

# The derivative's patched copy built with NUM_TERMS 13 (STEP_INTERVAL
# clamps at 53) and its bench, on cases built by the model at 13 terms into
# a folder of their own. The sign-off bench of the 16-term levels has no run
# left for it, so this target runs the simulator directly.
N13_DIR := build/n13
N13_TERMS := 13
N13_CASES := pause
N13_BENCH := $(N13_DIR)/im2c_tb.sv

.PHONY: n13-function
n13-function: $(N16_DESIGN)
	rm -rf $(N13_DIR) && mkdir -p $(N13_DIR)/cases

# Build the cases at 13 terms
	cd $(N16_SRC) && python3 model/gen_cases.py --terms $(N13_TERMS) --folder $(CURDIR)/$(N13_DIR)/cases $(N13_CASES) \
	    > $(CURDIR)/$(N13_DIR)/cases.log 2>&1 || { tail -20 $(CURDIR)/$(N13_DIR)/cases.log; exit 1; }
	@grep -E '^  (pause|crowded|pauses)' $(N13_DIR)/cases.log

# Point the bench at them and at a top with 13 terms
	sed -e 's#"build/n16/src/tests/cases/n16/"#"$(N13_DIR)/cases/"#' \
	    -e 's/^\( *\)im2c_n16 dut\b/\1im2c_n16 #(.NUM_TERMS($(N13_TERMS))) dut/' $(N16_SRC)/tb/im2c_tb.sv > $(N13_BENCH)
	@grep -q '"$(N13_DIR)/cases/"' $(N13_BENCH) || { echo "no case folder of the derivative in its bench"; exit 1; }
	@grep -q 'im2c_n16 #(.NUM_TERMS($(N13_TERMS))) dut' $(N13_BENCH) || { echo "no im2c_n16 dut in the derivative's bench"; exit 1; }

# List the bench, the RTL and the models
	@{ echo $(N13_BENCH); python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(N16_DESIGN); \
	   printf '%s\n' $(sort $(wildcard $(N16_SRC)/tb/memory_models/*.sv)) $(KIT_CELL_MODELS); } > $(N13_DIR)/files.txt

# Run each case. A run passes only with the bench's pass and samples compared.
	@status=0; for run in $(N13_CASES); do \
	    echo "simulating $$run at $(N13_TERMS) terms"; start=$$(date +%s); \
	    if $(call simulate,$(N13_DIR)/files.txt,im2c_tb,$(N13_DIR)/$$run.log,+test=$$run); then code=0; else code=$$?; fi; \
	    samples=$$(sed -n 's/^FIGURE samples \([0-9]*\)$$/\1/p' $(N13_DIR)/$$run.log); \
	    grep -E '^(terms|samples:|frames:|ERROR)' $(N13_DIR)/$$run.log | head -12; \
	    if [ $$code = 0 ] && grep -q '^BENCH PASS' $(N13_DIR)/$$run.log && [ "$${samples:-0}" -gt 0 ]; then \
	        echo "$$run at $(N13_TERMS) terms: PASS, $$samples samples compared, $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -20 $(N13_DIR)/$$run.log; echo "$$run at $(N13_TERMS) terms: FAIL (exit $$code)"; status=1; \
	    fi; \
	done; exit $$status
