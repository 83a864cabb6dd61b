# Cycle-by-cycle comparison of release 2.0 and the level im2c_n16_lp

# The level is release 2.0's patched copy with the RTL patches of
# derivative/n16_lp on top. Both run in lockstep on every run of the locked
# bench, release 2.0 bound into the bench beside its design under module
# names of its own. Registers that a patch holds while their value is
# unused are listed in scripts/compare_held*.txt and compared only in the
# cycles that their qualifier in release 2.0 marks, and in DSP resets of 12
# cycles or more, by which time they must have flushed as in release 2.0.
$(if $(N16_SRC),,$(error scripts/compare.mk needs flow/n16.mk included first))
COMPARE_DIR := build/n16_lp/compare
COMPARE_TOP := im2c_n16
COMPARE_REGISTERS := scripts/compare_registers.txt
COMPARE_HELD ?= $(sort $(wildcard scripts/compare_held*.txt))
COMPARE_PATCHES ?= $(sort $(wildcard derivative/n16_lp/*.patch))
COMPARE_CASE ?= release21
COMPARE_CASE_DIR = $(COMPARE_DIR)/$(COMPARE_CASE)
COMPARE_BENCH = $(N16_SRC)/tb/im2c_tb.sv
COMPARE_MEMORY_MODELS = $(sort $(wildcard $(N16_SRC)/tb/memory_models/*.sv))
COMPARE_REFERENCE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(N16_DESIGN)"))["files"]))' 2>/dev/null)
COMPARE_RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("$(N16_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)

# Sub-makes read the same top makefile
COMPARE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Release 2.0's patched copy, made first unless a caller clears this
COMPARE_REFERENCE_SOURCE ?= $(N16_DESIGN)

# RTL files of a copy, in the order of its description, read when the
# recipe line runs
copy_files = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + p for p in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

.PHONY: compare compare-lockstep compare-equivalence test-compare

# Copy of release 2.0's RTL with the patches applied, where none stands for
# release 2.0 itself
# $(1) folder, $(2) patches
define compare_copy
	@test -n "$(strip $(2))" || { echo "compare: no patch in derivative/n16_lp, give COMPARE_PATCHES=none to compare release 2.0 with itself"; exit 1; }
	@test -s $(N16_DESIGN) || { echo "compare: no release 2.0 copy at $(N16_DESIGN), run make n16-source"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(N16_SRC)/rtl $(N16_SRC)/design.json $(1)/
	@for patch in $(filter-out none,$(2)); do echo "applying $$patch"; patch -s -p1 -d $(1) < $$patch || exit 1; done
	@test "$(strip $(2))" != none || echo "no patch: release 2.0 against itself"
	@find $(1) -name '*.orig' -o -name '*.rej' | grep . && { echo "a patch left rejects"; exit 1; } || true
endef

# Lockstep runs of release 2.0 and the copy, one at a time, each to its
# end. A run passes only with the bench's pass and the comparison's pass.
compare-lockstep: | $(COMPARE_REFERENCE_SOURCE)
	$(call compare_copy,$(COMPARE_CASE_DIR)/src,$(COMPARE_PATCHES))
	@test -n "$(COMPARE_RUNS)" || { echo "compare: no bench run found in $(N16_DESIGN)"; exit 1; }
	python3 scripts/compare_lockstep.py --top $(COMPARE_TOP) --registers $(COMPARE_REGISTERS) --held $(COMPARE_HELD) \
	    --out $(COMPARE_CASE_DIR)/bench --design-name 'the patched copy' \
	    --reference $(COMPARE_REFERENCE_FILES) --candidate $(call copy_files,$(COMPARE_CASE_DIR)/src)
	@printf '%s\n' $(COMPARE_BENCH) $(call copy_files,$(COMPARE_CASE_DIR)/src) $$(cat $(COMPARE_CASE_DIR)/bench/reference_files.txt) \
	    $(COMPARE_MEMORY_MODELS) $(KIT_CELL_MODELS) $(COMPARE_CASE_DIR)/bench/compare_lockstep.sv > $(COMPARE_CASE_DIR)/files.txt
	@mkdir -p $(COMPARE_CASE_DIR)/runs && rm -f $(COMPARE_CASE_DIR)/verdicts.txt
	@status=0; for run in $(COMPARE_RUNS); do \
	    echo "running $$run in lockstep"; start=$$(date +%s); \
	    if $(call simulate,$(COMPARE_CASE_DIR)/files.txt,im2c_tb,$(COMPARE_CASE_DIR)/runs/$$run.log,+test=$$run); then code=0; else code=$$?; fi; \
	    verdict=$$(python3 scripts/compare_verdict.py $(COMPARE_CASE_DIR)/runs/$$run.log $$run $$code $$(( $$(date +%s) - start ))) || status=1; \
	    echo "$$verdict" | tee -a $(COMPARE_CASE_DIR)/verdicts.txt; \
	done; \
	python3 scripts/compare_verdict.py --totals $(addprefix $(COMPARE_CASE_DIR)/runs/,$(addsuffix .log,$(COMPARE_RUNS))) \
	    > $(COMPARE_CASE_DIR)/held_totals.txt || status=1; \
	cat $(COMPARE_CASE_DIR)/held_totals.txt | tee -a $(COMPARE_CASE_DIR)/verdicts.txt; \
	if [ $$status = 0 ]; then echo "LOCKSTEP PASS: $(words $(COMPARE_RUNS)) runs"; else echo "LOCKSTEP FAIL: see $(COMPARE_CASE_DIR)/verdicts.txt"; fi; \
	exit $$status

# Equivalence of release 2.1's synthesized netlist with release 2.0's RTL,
# registers paired by name as in the tool include's job. Every gate that
# release 2.1 adds is a latch with no partner in release 2.0, so the proof
# ends undecided and the lockstep runs decide alone. The status is printed
# as it comes and never counted as a pass.
COMPARE_EQ_DIR := $(COMPARE_DIR)/equivalence
.PHONY: compare-equivalence-proof
compare-equivalence: | $(COMPARE_REFERENCE_SOURCE)
	$(call compare_copy,$(COMPARE_EQ_DIR)/src,$(COMPARE_PATCHES))
	@mkdir -p $(COMPARE_EQ_DIR)/synth
	@echo "synthesizing the patched copy"
	@start=$$(date +%s); DESIGN_TOP=$(COMPARE_TOP) SYNTH_DIR=$(COMPARE_EQ_DIR)/synth RTL_FILES="$(call copy_files,$(COMPARE_EQ_DIR)/src)" \
	    $(call synthesize,$(COMPARE_EQ_DIR)/synth); echo "synthesis $$(( $$(date +%s) - start )) s"
	@echo "proving the netlist equal to release 2.0's RTL"
	@start=$$(date +%s); status=0; $(COMPARE_MAKE) compare-equivalence-proof > $(COMPARE_EQ_DIR)/proof.log 2>&1 || status=$$?; \
	    echo "equivalence $$(( $$(date +%s) - start )) s, status $$status, log $(COMPARE_EQ_DIR)/proof.log"; \
	    if [ $$status = 0 ]; then echo "EQUIVALENCE PASS"; else echo "EQUIVALENCE FAIL: not proved (status $$status)"; fi; \
	    exit $$status

# The proof itself, on the copy's netlist against release 2.0's RTL
compare-equivalence-proof: private DESIGN_TOP := $(COMPARE_TOP)
compare-equivalence-proof: private RTL_FILES = $(COMPARE_REFERENCE_FILES)
compare-equivalence-proof: private SYNTH_DIR := $(COMPARE_EQ_DIR)/synth
compare-equivalence-proof:
	$(call equivalence,$(COMPARE_EQ_DIR)/proof,$(COMPARE_EQ_DIR)/synth/$(COMPARE_TOP).v)

# The whole comparison: the lockstep runs decide, and the proof is reported
# beside them
compare:
	@test -n "$(COMPARE_PATCHES)" || { echo "compare: no patch in derivative/n16_lp"; exit 1; }
	@mkdir -p $(COMPARE_DIR)
	@status=0; $(COMPARE_MAKE) compare-lockstep || status=1; \
	    $(COMPARE_MAKE) compare-equivalence > $(COMPARE_DIR)/equivalence.log 2>&1; \
	    grep -E '^(EQUIVALENCE|synthesis|equivalence) ' $(COMPARE_DIR)/equivalence.log || echo "EQUIVALENCE FAIL: no verdict, see $(COMPARE_DIR)/equivalence.log"; \
	    exit $$status

# The comparison must stop on a gate enable left one term short, at the
# signal that the gate holds, on a held register's enable left one term
# short, at a held register, on a held register's gate without the reset,
# in the first reset, on a held register whose qualifier is never 1 while
# its list is in use, on a listed register that a design lacks, and on a
# run whose bench failed
COMPARE_BAD_CASE ?= tests/cases/compare_short_enable
COMPARE_BAD_RUN ?= ring
COMPARE_BAD_SIGNAL ?= u_regs.acc_write
COMPARE_HELD_CASE ?= tests/cases/compare_held_short
COMPARE_HELD_RUN ?= ringreset
COMPARE_HELD_SIGNAL ?= u_rls\.u_gain\.gain_block[0-9]_[ab]_clone[01], held
COMPARE_NEVER_CASE ?= tests/cases/compare_held_never
COMPARE_NO_RESET_CASE ?= tests/cases/compare_held_no_reset
COMPARE_LANES_CASE ?= tests/cases/compare_lanes_short
test-compare: | $(COMPARE_REFERENCE_SOURCE)
	@mkdir -p $(COMPARE_DIR)
	@echo "comparing with a held register's gate enable one term short"
	@if $(COMPARE_MAKE) compare-lockstep COMPARE_CASE=held_short COMPARE_RUNS=$(COMPARE_HELD_RUN) \
	    COMPARE_PATCHES='$(filter-out %/2-gain.patch,$(COMPARE_PATCHES)) $(COMPARE_HELD_CASE)/2-gain.patch' \
	    > $(COMPARE_DIR)/held_short.log 2>&1; then \
	    cat $(COMPARE_DIR)/held_short.log; echo "comparison passed a held register's enable one term short"; exit 1; fi
	@grep -E '^$(COMPARE_HELD_RUN) FAIL .*COMPARE MISMATCH .*: $(COMPARE_HELD_SIGNAL)' $(COMPARE_DIR)/held_short/verdicts.txt \
	    || { cat $(COMPARE_DIR)/held_short.log; echo "comparison failed, but not at a held operand of the gain multiplier"; exit 1; }
	@echo "comparing with a held lane operand's gate enable one term short"
	@if $(COMPARE_MAKE) compare-lockstep COMPARE_CASE=lanes_short COMPARE_RUNS=$(COMPARE_HELD_RUN) \
	    COMPARE_PATCHES='$(filter-out %/3-lanes.patch,$(COMPARE_PATCHES)) $(COMPARE_LANES_CASE)/3-lanes.patch' \
	    > $(COMPARE_DIR)/lanes_short.log 2>&1; then \
	    cat $(COMPARE_DIR)/lanes_short.log; echo "comparison passed a held lane operand's enable one term short"; exit 1; fi
	@grep -E '^$(COMPARE_HELD_RUN) FAIL .*COMPARE MISMATCH .*: u_rls\.u_lane[01]\.stage2_b[0-3]_clone[0-3], held' $(COMPARE_DIR)/lanes_short/verdicts.txt \
	    || { cat $(COMPARE_DIR)/lanes_short.log; echo "comparison failed, but not at a held b operand of a lane"; exit 1; }
	@echo "comparing with a held register's gate without the reset on its enable"
	@if $(COMPARE_MAKE) compare-lockstep COMPARE_CASE=held_no_reset COMPARE_RUNS=$(COMPARE_HELD_RUN) \
	    COMPARE_PATCHES='$(filter-out %/2-gain.patch,$(COMPARE_PATCHES)) $(COMPARE_NO_RESET_CASE)/2-gain.patch' \
	    > $(COMPARE_DIR)/held_no_reset.log 2>&1; then \
	    cat $(COMPARE_DIR)/held_no_reset.log; echo "comparison passed a held register that keeps its value through a reset"; exit 1; fi
	@grep -E '^$(COMPARE_HELD_RUN) FAIL .*COMPARE MISMATCH .*: u_rls\.u_gain\.error_block[0-9]_[ab](_clone[01])?, held, compared in a reset' \
	    $(COMPARE_DIR)/held_no_reset/verdicts.txt \
	    || { cat $(COMPARE_DIR)/held_no_reset.log; echo "comparison failed, but not at an error operand in a reset"; exit 1; }
	@echo "comparing with a held register whose qualifier is never 1"
	@if $(COMPARE_MAKE) compare-lockstep COMPARE_CASE=held_never COMPARE_RUNS=$(COMPARE_HELD_RUN) \
	    COMPARE_PATCHES='$(filter-out %/2-gain.patch,$(COMPARE_PATCHES))' \
	    COMPARE_HELD='$(filter-out %/compare_held_gain.txt,$(COMPARE_HELD)) $(COMPARE_NEVER_CASE)/held.txt' \
	    > $(COMPARE_DIR)/held_never.log 2>&1; then \
	    cat $(COMPARE_DIR)/held_never.log; echo "comparison passed a held register that it never compared"; exit 1; fi
	@grep -E '^$(COMPARE_HELD_RUN) FAIL .*: 1 held registers never compared: u_rls\.u_gain\.gain_scaled$$' $(COMPARE_DIR)/held_never/verdicts.txt \
	    || { cat $(COMPARE_DIR)/held_never.log; echo "comparison failed, but not on the register never compared"; exit 1; }
	@echo "comparing with a gate enable one term short"
	@if $(COMPARE_MAKE) compare-lockstep COMPARE_CASE=short_enable COMPARE_RUNS=$(COMPARE_BAD_RUN) \
	    COMPARE_PATCHES='$(sort $(wildcard $(COMPARE_BAD_CASE)/*.patch))' > $(COMPARE_DIR)/short_enable.log 2>&1; then \
	    cat $(COMPARE_DIR)/short_enable.log; echo "comparison passed a gate enable one term short"; exit 1; fi
	@grep -E '^$(COMPARE_BAD_RUN) FAIL .*COMPARE MISMATCH .*: $(subst .,\.,$(COMPARE_BAD_SIGNAL))\): ' $(COMPARE_DIR)/short_enable/verdicts.txt \
	    || { cat $(COMPARE_DIR)/short_enable.log; echo "comparison failed, but not at $(COMPARE_BAD_SIGNAL)"; exit 1; }
	@echo "checking a register list that names a missing register"
	@if python3 scripts/compare_lockstep.py --top $(COMPARE_TOP) --registers tests/cases/compare_unknown_register/registers.txt \
	    --out $(COMPARE_DIR)/unknown_register --reference $(COMPARE_REFERENCE_FILES) --candidate $(COMPARE_REFERENCE_FILES) \
	    > $(COMPARE_DIR)/unknown_register.log 2>&1; then cat $(COMPARE_DIR)/unknown_register.log; echo "comparison took a missing register"; exit 1; fi
	@grep -q 'not found in the reference: no signal ack_toggle_held in module register_block' $(COMPARE_DIR)/unknown_register.log \
	    || { cat $(COMPARE_DIR)/unknown_register.log; echo "comparison stopped, but not on the missing register"; exit 1; }
	@echo "judging a run whose bench failed beside a clean comparison"
	@if python3 scripts/compare_verdict.py tests/cases/compare_bench_fail/run.log ring 1 0 > $(COMPARE_DIR)/bench_fail.log; then \
	    cat $(COMPARE_DIR)/bench_fail.log; echo "comparison passed a failed bench"; exit 1; fi
	@grep -q '^ring FAIL 0 s: bench failed: ERROR: ring frame 40' $(COMPARE_DIR)/bench_fail.log \
	    || { cat $(COMPARE_DIR)/bench_fail.log; echo "the run failed, but not on the bench"; exit 1; }
	@echo "comparison stops on the three short enables, the held register without reset, the held register never compared, the missing register and the failed bench as it should"
