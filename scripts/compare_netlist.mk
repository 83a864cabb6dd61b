# Cycle-by-cycle comparison of release 2.0's RTL and release 2.4's netlist

# Release 2.4's routed netlist runs in the bench beside release
# 2.0's RTL, as the RTL comparison of scripts/compare.mk does, and each
# compared register is read at the Q pin of its flops. The candidate RTL
# (release 2.0 with the patches of derivative/n16_lp) only tells which
# netlist flops are release 2.2's own registers.
$(if $(COMPARE_TOP),,$(error scripts/compare_netlist.mk needs scripts/compare.mk included first))
COMPARE_NETLIST_DIR := build/compare_netlist
COMPARE_NETLIST ?= build/n16_eco/flow/views/im2c_n16.v
COMPARE_NETLIST_CASE ?= eco
COMPARE_NETLIST_CASE_DIR = $(COMPARE_NETLIST_DIR)/$(COMPARE_NETLIST_CASE)
COMPARE_NETLIST_RUNS ?= $(COMPARE_RUNS)
COMPARE_NETLIST_JOBS := 3

# Copies that the layout made: the ECO's copy of each register over 24
# loads, the lanes' and the gain unit's reset copies and one of the front
# end's
COMPARE_NETLIST_COPIES := u_rls.u_lane{0,1}.rst_clone1=u_rls.u_lane{}.rst_clone0 \
    u_rls.u_gain.rst_clone3=u_rls.u_gain.rst_clone1 \
    u_front.reset_clone[38]=u_front.reset_clone[31]

# Listed signals that are nets in the RTL, each read at the register that
# drives it. The memory test engines' bist_enable is bist_active gated by
# scan_en, which the bench holds at 0. The last decimator group of lane 3
# holds no term, so its state is constant.
COMPARE_NETLIST_ALIASES := \
    u_regs.locked=u_front.u_replica.locked \
    u_regs.step_count=u_rls.u_sequencer.step_count \
    u_regs.residual_power=u_rls.u_sequencer.residual_power \
    u_front.u_replica.shadow_i[{0:15}]=u_front.u_replica.gen_shadow[{}].weight_i \
    u_front.u_replica.shadow_q[{0:15}]=u_front.u_replica.gen_shadow[{}].weight_q \
    u_front.u_replica.active_i[{0:15}]=u_front.u_replica.gen_active[{}].weight_i \
    u_front.u_replica.active_q[{0:15}]=u_front.u_replica.gen_active[{}].weight_q \
    u_front.u_replica.term_file[{0:14}]=u_front.u_replica.gen_term_file[{}].term \
    u_front.u_replica.queue_entry[{0:3}]=u_front.u_replica.gen_queue[{}].entry \
    u_front.gen_lane[{0:2}].u_decimator.cic_state[{0:3}]=u_front.gen_lane[{}].u_decimator.gen_term[{}].gen_state.cic_value \
    u_front.gen_lane[3].u_decimator.cic_state[{0:2}]=u_front.gen_lane[3].u_decimator.gen_term[{}].gen_state.cic_value \
    u_front.gen_lane[3].u_decimator.cic_state[3]=0 \
    u_front.gen_lane[{0:2}].u_decimator.accumulator[{0:3}]=u_front.gen_lane[{}].u_decimator.gen_term[{}].gen_state.accumulator_value \
    u_front.gen_lane[3].u_decimator.accumulator[{0:2}]=u_front.gen_lane[3].u_decimator.gen_term[{}].gen_state.accumulator_value \
    u_front.gen_lane[3].u_decimator.accumulator[3]=0 \
    {u_bank0,u_bank1,u_history,u_rx_window}.u_bist.bist_enable={}.u_bist.bist_active \
    {u_bank0,u_bank1}.u_bist.memory_enable[1]={}.u_bist.write_access \
    {u_bank0,u_bank1}.u_bist.memory_enable[0]={}.u_bist.read_access \
    {u_bank0,u_bank1}.u_bist.write_enable[1]={}.u_bist.write_access \
    {u_bank0,u_bank1}.u_bist.write_enable[0]=0 \
    {u_bank0,u_bank1}.u_bist.read_enable[1]=0 \
    {u_bank0,u_bank1}.u_bist.read_enable[0]={}.u_bist.read_access \
    {u_history,u_rx_window}.u_bist.memory_enable={}.u_bist.g_single_port.memory_access \
    {u_history,u_rx_window}.u_bist.write_enable={}.u_bist.write_access \
    {u_history,u_rx_window}.u_bist.read_enable={}.u_bist.read_access

# Listed register bits that synthesis removed. A shift amount's copy is
# compared at every edge with an equal copy that kept its flop, since every
# copy loads the same value. The ring node passes only 24 bits of a write
# on, and the two top bits of the lanes' high sums and carries are shifted
# out of the product, so those bits have no load and are neither constant
# nor merged. The comparison lists them and fails.
COMPARE_NETLIST_REMOVED := \
    u_rls.u_gain.g_alpha_slice[0].shift_clone0[{0:4}]=u_rls.u_gain.g_alpha_slice[5].shift_clone0[{}] \
    u_rls.u_gain.g_alpha_slice[1].shift_clone0[{0:3}]=u_rls.u_gain.g_alpha_slice[5].shift_clone0[{}] \
    u_rls.u_gain.g_alpha_slice[2].shift_clone0[{0:3}]=u_rls.u_gain.g_alpha_slice[5].shift_clone0[{}] \
    u_rls.u_gain.g_alpha_slice[3].shift_clone0[{0:2}]=u_rls.u_gain.g_alpha_slice[5].shift_clone0[{}] \
    u_rls.u_gain.g_alpha_slice[4].shift_clone0[0]=u_rls.u_gain.g_alpha_slice[5].shift_clone0[0] \
    u_rls.u_gain.g_gain_group[0].shift_clone0[{0:3}]=u_rls.u_gain.g_gain_group[4].shift_clone0[{}] \
    u_rls.u_gain.g_gain_group[1].shift_clone0[{0:3}]=u_rls.u_gain.g_gain_group[4].shift_clone0[{}] \
    u_rls.u_gain.g_gain_group[2].shift_clone0[{0:2}]=u_rls.u_gain.g_gain_group[4].shift_clone0[{}] \
    u_rls.u_gain.g_gain_group[3].shift_clone0[0]=u_rls.u_gain.g_gain_group[4].shift_clone0[0] \
    u_ring.{req_wdata,queued_wdata}[{24:31}]=unloaded \
    u_rls.u_lane{0,1}.stage3_high_{sum,carry}[{32,33}]=unloaded

# Listed signals that are functions of several registers in the RTL, left
# out of the netlist comparison: STATUS idle and holdoff
COMPARE_NETLIST_COMBINATIONAL := u_regs.idle u_regs.holdoff

# The RTL ties the scan outputs low, and the netlist's are chain ends
COMPARE_NETLIST_SKIP_PORTS := scan_out

# Options of the bench writer, quoted against the shell's braces
# $(1) netlist, $(2) bench folder, $(3) copies
compare_netlist_bench = python3 scripts/compare_lockstep.py --top $(COMPARE_TOP) --registers $(COMPARE_REGISTERS) --held $(COMPARE_HELD) \
    --out $(2) --design-name 'the netlist' --reference $(COMPARE_REFERENCE_FILES) \
    --candidate $(call copy_files,$(COMPARE_NETLIST_DIR)/src) --netlist $(1) \
    --copy $(foreach c,$(3),'$(c)') --alias $(foreach a,$(COMPARE_NETLIST_ALIASES),'$(a)') \
    --removed $(foreach r,$(COMPARE_NETLIST_REMOVED),'$(r)') \
    --combinational $(COMPARE_NETLIST_COMBINATIONAL) --skip-port $(COMPARE_NETLIST_SKIP_PORTS)

.PHONY: compare-netlist compare-netlist-source compare-netlist-runs test-compare-netlist

# Candidate RTL, release 2.0's copy with the patches of derivative/n16_lp
compare-netlist-source:
	$(call compare_copy,$(COMPARE_NETLIST_DIR)/src,$(COMPARE_PATCHES))

# Lockstep runs of release 2.0's RTL and the netlist. The first run builds
# the simulator's cache alone, and the others share it, three at a time.
compare-netlist: compare-netlist-source
	@test -s $(COMPARE_NETLIST) || { echo "LOCKSTEP_NETLIST FAIL cannot run: no netlist $(COMPARE_NETLIST)"; exit 1; }
	@test -n "$(COMPARE_NETLIST_RUNS)" || { echo "LOCKSTEP_NETLIST FAIL cannot run: no bench run found in $(N16_DESIGN)"; exit 1; }
	@mkdir -p $(COMPARE_NETLIST_CASE_DIR) && md5sum $(COMPARE_NETLIST) | tee $(COMPARE_NETLIST_CASE_DIR)/netlist.md5
	@echo "matching the netlist's flops to the compared registers"
	@$(call compare_netlist_bench,$(COMPARE_NETLIST),$(COMPARE_NETLIST_CASE_DIR)/bench,$(COMPARE_NETLIST_COPIES)) \
	    > $(COMPARE_NETLIST_CASE_DIR)/map.log 2>&1 || { cat $(COMPARE_NETLIST_CASE_DIR)/map.log; echo "LOCKSTEP_NETLIST FAIL: the netlist's flops do not match"; exit 1; }
	@grep '^compare: netlist' $(COMPARE_NETLIST_CASE_DIR)/map.log
	@printf '%s\n' $(COMPARE_BENCH) $(COMPARE_NETLIST) $$(cat $(COMPARE_NETLIST_CASE_DIR)/bench/reference_files.txt) \
	    $(COMPARE_MEMORY_MODELS) $(KIT_CELL_MODELS) $(COMPARE_NETLIST_CASE_DIR)/bench/compare_lockstep.sv > $(COMPARE_NETLIST_CASE_DIR)/files.txt
	@mkdir -p $(COMPARE_NETLIST_CASE_DIR)/runs && rm -f $(COMPARE_NETLIST_CASE_DIR)/runs/*.log $(COMPARE_NETLIST_CASE_DIR)/runs/*.verdict
	@start=$$(date +%s); \
	    $(COMPARE_MAKE) compare-netlist-runs COMPARE_NETLIST_PENDING='$(firstword $(COMPARE_NETLIST_RUNS))' && \
	    if [ $(words $(COMPARE_NETLIST_RUNS)) -gt 1 ]; then $(COMPARE_MAKE) -j $(COMPARE_NETLIST_JOBS) compare-netlist-runs \
	        COMPARE_NETLIST_PENDING='$(wordlist 2,$(words $(COMPARE_NETLIST_RUNS)),$(COMPARE_NETLIST_RUNS))'; fi; \
	    echo "$(words $(COMPARE_NETLIST_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	@rm -f $(COMPARE_NETLIST_CASE_DIR)/verdicts.txt
	@status=0; for run in $(COMPARE_NETLIST_RUNS); do \
	    if [ -s $(COMPARE_NETLIST_CASE_DIR)/runs/$$run.verdict ]; then cat $(COMPARE_NETLIST_CASE_DIR)/runs/$$run.verdict; \
	    else echo "$$run FAIL no verdict"; fi | tee -a $(COMPARE_NETLIST_CASE_DIR)/verdicts.txt; \
	    grep -q "^$$run PASS " $(COMPARE_NETLIST_CASE_DIR)/runs/$$run.verdict 2>/dev/null || status=1; \
	done; \
	python3 scripts/compare_verdict.py --totals $(addprefix $(COMPARE_NETLIST_CASE_DIR)/runs/,$(addsuffix .log,$(COMPARE_NETLIST_RUNS))) \
	    > $(COMPARE_NETLIST_CASE_DIR)/held_totals.txt || status=1; \
	cat $(COMPARE_NETLIST_CASE_DIR)/held_totals.txt | tee -a $(COMPARE_NETLIST_CASE_DIR)/verdicts.txt; \
	if [ $$status = 0 ]; then echo "LOCKSTEP_NETLIST PASS: $(words $(COMPARE_NETLIST_RUNS)) runs"; \
	else echo "LOCKSTEP_NETLIST FAIL: see $(COMPARE_NETLIST_CASE_DIR)/verdicts.txt"; fi; \
	exit $$status

# One run and its verdict; a failed run still leaves its verdict
compare-netlist-runs: $(addprefix compare-netlist-run-,$(COMPARE_NETLIST_PENDING))
compare-netlist-run-%:
	@echo "running $* in lockstep with the netlist"
	@start=$$(date +%s); \
	    if $(call simulate_netlist,$(COMPARE_NETLIST_CASE_DIR)/files.txt,im2c_tb,$(COMPARE_NETLIST_CASE_DIR)/runs/$*.log,+test=$*); then code=0; else code=$$?; fi; \
	    python3 scripts/compare_verdict.py $(COMPARE_NETLIST_CASE_DIR)/runs/$*.log $* $$code $$(( $$(date +%s) - start )) \
	    > $(COMPARE_NETLIST_CASE_DIR)/runs/$*.verdict; cat $(COMPARE_NETLIST_CASE_DIR)/runs/$*.verdict

# The comparison must stop on the ECO's lane 1 copy with its D pin tied
# low, at that copy, and fail with that D pin unknown, naming the copy in
# the totals. It must refuse a netlist that lacks a listed register or one
# bit of a register whose width the RTL gives as numbers before any run,
# stop one that lacks a bit of a register with a parameter width at the
# start of its run, and refuse a copy that no --copy names. The totals must
# fail a flop that no run saw known.
COMPARE_NETLIST_CASES := $(CASES)
COMPARE_NETLIST_BAD_RUN ?= ring
COMPARE_NETLIST_TEST_DIR := $(COMPARE_NETLIST_DIR)/test
COMPARE_NETLIST_EDITS := copy_data copy_unknown missing_register missing_bit short_register
test-compare-netlist: compare-netlist-source
	@test -s $(COMPARE_NETLIST) || { echo "no netlist $(COMPARE_NETLIST)"; exit 1; }
	@rm -rf $(COMPARE_NETLIST_TEST_DIR) && mkdir -p $(COMPARE_NETLIST_TEST_DIR)
	@for case in $(COMPARE_NETLIST_EDITS); do \
	    sed -f $(COMPARE_NETLIST_CASES)/compare_netlist_$$case/edit.sed $(COMPARE_NETLIST) > $(COMPARE_NETLIST_TEST_DIR)/$$case.v; \
	    changed=$$(diff $(COMPARE_NETLIST) $(COMPARE_NETLIST_TEST_DIR)/$$case.v | grep -c '^[<>]'); \
	    echo "edited netlist $$case: $$changed lines differ"; \
	    test $$changed -gt 0 || { echo "the edit of $$case changed nothing in $(COMPARE_NETLIST)"; exit 1; }; \
	done
	@echo "comparing with lane 1's second reset copy loading a constant"
	@if $(COMPARE_MAKE) compare-netlist COMPARE_NETLIST=$(COMPARE_NETLIST_TEST_DIR)/copy_data.v COMPARE_NETLIST_CASE=test/copy_data \
	    COMPARE_NETLIST_RUNS=$(COMPARE_NETLIST_BAD_RUN) > $(COMPARE_NETLIST_TEST_DIR)/copy_data.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/copy_data.log; echo "comparison passed a copy that loads other data"; exit 1; fi
	@grep -E '^$(COMPARE_NETLIST_BAD_RUN) FAIL .*COMPARE MISMATCH .*: u_rls\.u_lane1\.rst_clone0 in flop u_rls\.u_lane1\.rst_clone1\$$_DFF_P_\)' \
	    $(COMPARE_NETLIST_TEST_DIR)/copy_data/verdicts.txt \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/copy_data.log; echo "comparison failed, but not at lane 1's second reset copy"; exit 1; }
	@echo "comparing with lane 1's second reset copy left unknown"
	@if $(COMPARE_MAKE) compare-netlist COMPARE_NETLIST=$(COMPARE_NETLIST_TEST_DIR)/copy_unknown.v COMPARE_NETLIST_CASE=test/copy_unknown \
	    COMPARE_NETLIST_RUNS=$(COMPARE_NETLIST_BAD_RUN) > $(COMPARE_NETLIST_TEST_DIR)/copy_unknown.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/copy_unknown.log; echo "comparison passed a copy that is never known"; exit 1; fi
	@grep -qE '^$(COMPARE_NETLIST_BAD_RUN) FAIL .*COMPARE MISMATCH ' $(COMPARE_NETLIST_TEST_DIR)/copy_unknown/verdicts.txt \
	    && grep -qE '^UNKNOWN FAIL .* u_rls\.u_lane1\.rst_clone1\$$_DFF_P_( |$$)' $(COMPARE_NETLIST_TEST_DIR)/copy_unknown/verdicts.txt \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/copy_unknown.log; echo "comparison failed, but the totals do not name the unknown copy"; exit 1; }
	@echo "judging the totals of two netlist runs with a flop that neither sees known"
	@if python3 scripts/compare_verdict.py --totals $(addprefix $(COMPARE_NETLIST_CASES)/compare_netlist_never_known/,first.log second.log) \
	    > $(COMPARE_NETLIST_TEST_DIR)/never_known.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/never_known.log; echo "totals passed a flop that no run saw known"; exit 1; fi
	@grep -qx 'UNKNOWN FAIL 1 flops never held a known value in 2 runs, though the reference was known: u_rls\.u_reciprocal\.stage1_lead\[0\]\$$_DFF_P_' \
	    $(COMPARE_NETLIST_TEST_DIR)/never_known.log \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/never_known.log; echo "totals failed, but not on bit 0 alone"; exit 1; }
	@echo "matching a netlist without the cancel enable register"
	@if $(call compare_netlist_bench,$(COMPARE_NETLIST_TEST_DIR)/missing_register.v,$(COMPARE_NETLIST_TEST_DIR)/missing_register,$(COMPARE_NETLIST_COPIES)) \
	    > $(COMPARE_NETLIST_TEST_DIR)/missing_register.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/missing_register.log; echo "comparison took a netlist without a listed register"; exit 1; fi
	@grep -q '^compare: netlist: no flop in the netlist for u_regs\.cancel_field$$' $(COMPARE_NETLIST_TEST_DIR)/missing_register.log \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/missing_register.log; echo "comparison stopped, but not on the missing register"; exit 1; }
	@grep -q '^compare: 1 problems in matching' $(COMPARE_NETLIST_TEST_DIR)/missing_register.log \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/missing_register.log; echo "comparison found more than the missing register"; exit 1; }
	@echo "matching a netlist without the top bit of the step interval"
	@if $(call compare_netlist_bench,$(COMPARE_NETLIST_TEST_DIR)/missing_bit.v,$(COMPARE_NETLIST_TEST_DIR)/missing_bit,$(COMPARE_NETLIST_COPIES)) \
	    > $(COMPARE_NETLIST_TEST_DIR)/missing_bit.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/missing_bit.log; echo "comparison took a netlist without a listed register bit"; exit 1; fi
	@grep -q '^compare: netlist: no flop in the netlist for u_regs\.step_interval_field\[15\], and no --removed says why$$' \
	    $(COMPARE_NETLIST_TEST_DIR)/missing_bit.log \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/missing_bit.log; echo "comparison stopped, but not on the missing bit"; exit 1; }
	@echo "matching the netlist without the copies named"
	@if $(call compare_netlist_bench,$(COMPARE_NETLIST),$(COMPARE_NETLIST_TEST_DIR)/unnamed_copy,) \
	    > $(COMPARE_NETLIST_TEST_DIR)/unnamed_copy.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/unnamed_copy.log; echo "comparison took copies that it does not compare"; exit 1; fi
	@grep -q '^compare: netlist: netlist register u_rls\.u_lane1\.rst_clone1 is in neither RTL' $(COMPARE_NETLIST_TEST_DIR)/unnamed_copy.log \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/unnamed_copy.log; echo "comparison stopped, but not on the unnamed copy"; exit 1; }
	@echo "comparing with one bit of the ring delay line missing from the netlist"
	@if $(COMPARE_MAKE) compare-netlist COMPARE_NETLIST=$(COMPARE_NETLIST_TEST_DIR)/short_register.v COMPARE_NETLIST_CASE=test/short_register \
	    COMPARE_NETLIST_RUNS=$(COMPARE_NETLIST_BAD_RUN) > $(COMPARE_NETLIST_TEST_DIR)/short_register.log 2>&1; then \
	    cat $(COMPARE_NETLIST_TEST_DIR)/short_register.log; echo "comparison passed a register with a bit missing"; exit 1; fi
	@grep -E '^$(COMPARE_NETLIST_BAD_RUN) FAIL .*COMPARE FAIL: 1 compared signals differ in width .* u_ring\.line_byte\[5\]: 8 bits in the reference, 7 flops;' \
	    $(COMPARE_NETLIST_TEST_DIR)/short_register/verdicts.txt \
	    || { cat $(COMPARE_NETLIST_TEST_DIR)/short_register.log; echo "comparison failed, but not on the short register"; exit 1; }
	@echo "netlist comparison stops on the copy loading a constant, the unknown copy, the missing register, the missing bits, the unnamed copy and the flop never known as it should"
