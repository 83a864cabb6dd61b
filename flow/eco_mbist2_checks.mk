# Checks of release 1.2 against releases 1.1 and 1.0

.PHONY: power-breakdown test-power-breakdown
# Power of each ECO against the release before it and release 1.0, by part,
# from the sign-off command's power, activity and parasitics of each level
POWER_BREAKDOWN_DIR := build/signoff/power_breakdown
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR) $(ECO_SIGNOFF_DIR) --out $(POWER_BREAKDOWN_DIR)/im2c_mbist.txt
	@if [ -d $(ECO2_SIGNOFF_DIR)/power ]; then \
	    python3 scripts/power_breakdown.py $(SIGNOFF_DIR) $(ECO2_SIGNOFF_DIR) --out $(POWER_BREAKDOWN_DIR)/im2c_mbist2.txt && \
	    python3 scripts/power_breakdown.py $(ECO_SIGNOFF_DIR) $(ECO2_SIGNOFF_DIR) --out $(POWER_BREAKDOWN_DIR)/im2c_mbist2_from_1_1.txt; \
	else echo "no sign-off power of im2c_mbist2 yet, so its breakdown was not made"; exit 1; fi

# The breakdown must fail on a new instance that fits no part
test-power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@if python3 scripts/power_breakdown.py tests/cases/power_breakdown_bad/base tests/cases/power_breakdown_bad/eco \
	    > $(POWER_BREAKDOWN_DIR)/bad.log 2>&1; then cat $(POWER_BREAKDOWN_DIR)/bad.log; \
	    echo "power breakdown passed an instance that fits no part"; exit 1; fi
	@grep -q "problem: new instance u_mystery.b (sg13g2_buf_1) fits no part" $(POWER_BREAKDOWN_DIR)/bad.log
	@echo "power breakdown fails on the unknown instance as it should"

# Second ECO against release 1.1: no cell of release 1.1 moved or resized,
# the abstract unchanged, the cells counted by unit, the register clock
# arrivals and the port arcs of the timing views within 10 ps, the power on
# the workload and its breakdown, and the memory test's time and faults.
# Every input is read by its path and none is built here, so the check
# never starts a layout run of either release.
.PHONY: check-eco2 test-check-eco2 eco2-checks eco2-drc-extra
ECO2_CHECKS_DIR := build/checks_mbist2
ECO2_FINAL_DB ?= $(ECO2_FLOW_DIR)/7_finish.odb
ECO2_FINAL_DEF ?= $(ECO2_FLOW_DIR)/7_finish.def
ECO2_VIEW_DIR ?= $(ECO2_FLOW_DIR)/views
ECO2_REMOVED_LISTS ?= $(ECO2_FLOW_DIR)/1_logic.removed_cells $(ECO2_FLOW_DIR)/3_clock.removed_cells
ECO2_STITCH_LOG ?= $(ECO2_FLOW_DIR)/4_scan.log

# Inputs of the check, by release
ECO2_CHECK_BEFORE_NAME = release 1.1
ECO2_CHECK_AFTER_NAME = release 1.2
ECO2_CHECK_BEFORE_DB = $(ECO_FINAL_DB)
ECO2_CHECK_BEFORE_DEF = $(ECO_FINAL_DEF)
ECO2_CHECK_BEFORE_SPEF_DIR = $(ECO_VIEW_DIR)
ECO2_CHECK_BEFORE_VIEWS = $(ECO_COMMITTED_VIEWS)
ECO2_CHECK_AFTER_DB = $(ECO2_FINAL_DB)
ECO2_CHECK_AFTER_DEF = $(ECO2_FINAL_DEF)
ECO2_CHECK_AFTER_SPEF_DIR = $(ECO2_VIEW_DIR)
ECO2_CHECK_AFTER_VIEWS = $(ECO2_VIEW_DIR)
ECO2_CHECK_REMOVED = $(ECO2_REMOVED_LISTS)
ECO2_CHECK_REFERENCE_LEF = views/$(DESIGN_TOP).lef
ECO2_CHECK_GATED_BY = gate
ECO2_CHECK_LEVEL = im2c_mbist2
ECO2_CHECK_RUN = $(ECO2_SIGNOFF_DIR)
ECO2_CHECK_POWER_BASES = $(SIGNOFF_DIR) $(ECO_SIGNOFF_DIR)
ECO2_CHECK_POWER_LIMIT = 83.0
ECO2_CHECK_BENCH_LOG = $(ECO2_CHECK_RUN)/bench/run.test=mbist.log

# Register clock arrivals of one layout at one corner, on its own parasitics
# $(1) database, $(2) folder of its parasitics, $(3) corner, $(4) output without extension
clock_arrivals = (ARRIVAL_DB=$(1) ARRIVAL_SPEF=$(2)/$(DESIGN_TOP).$(3).spef ARRIVAL_CORNER=$(3) ARRIVAL_SDC=$(SDC_FUNC) \
    ARRIVAL_CLOCK=clk_dsp ARRIVAL_LIB_FILES="$(if $(filter fast,$(3)),$(FAST_LIB_FILES),$(SLOW_LIB_FILES))" \
    ARRIVAL_OUTPUT=$(4).txt $(call run_layout,scripts/clock_arrivals.tcl,$(4).log))

# Timing sessions and power breakdowns whose failure leaves its item without
# an input, so that the check fails on it
check-eco2:
	@mkdir -p $(ECO2_CHECKS_DIR)
	@rm -f $(ECO2_CHECKS_DIR)/eco2.* $(ECO2_CHECKS_DIR)/arrivals_* $(ECO2_CHECKS_DIR)/power_breakdown_*
	@$(foreach c,slow fast,echo "register arrivals of $(ECO2_CHECK_BEFORE_DB) at the $(c) corner"; \
	    $(call clock_arrivals,$(ECO2_CHECK_BEFORE_DB),$(ECO2_CHECK_BEFORE_SPEF_DIR),$(c),$(ECO2_CHECKS_DIR)/arrivals_before_$(c)) || true; \
	    echo "register arrivals of $(ECO2_CHECK_AFTER_DB) at the $(c) corner"; \
	    $(call clock_arrivals,$(ECO2_CHECK_AFTER_DB),$(ECO2_CHECK_AFTER_SPEF_DIR),$(c),$(ECO2_CHECKS_DIR)/arrivals_after_$(c)) || true;)
	@for base in $(ECO2_CHECK_POWER_BASES); do \
	    echo "power of $(ECO2_CHECK_RUN) against $$base, by part"; \
	    python3 scripts/power_breakdown.py $$base $(ECO2_CHECK_RUN) > $(ECO2_CHECKS_DIR)/power_breakdown_$$(basename $$base).log 2>&1 || \
	        tail -3 $(ECO2_CHECKS_DIR)/power_breakdown_$$(basename $$base).log; \
	done
	@python3 scripts/eco2_check.py --before-name '$(ECO2_CHECK_BEFORE_NAME)' --after-name '$(ECO2_CHECK_AFTER_NAME)' \
	    --level $(ECO2_CHECK_LEVEL) --before-def $(ECO2_CHECK_BEFORE_DEF) --after-def $(ECO2_CHECK_AFTER_DEF) \
	    --replaced $(ECO2_CHECK_REMOVED) --reference-lef $(ECO2_CHECK_REFERENCE_LEF) --lef $(ECO2_CHECK_AFTER_VIEWS)/$(DESIGN_TOP).lef \
	    $(foreach c,slow fast,--arrivals-before $(c) $(ECO2_CHECKS_DIR)/arrivals_before_$(c).txt \
	        --arrivals-after $(c) $(ECO2_CHECKS_DIR)/arrivals_after_$(c).txt \
	        --views-before $(c) $(ECO2_CHECK_BEFORE_VIEWS)/$(DESIGN_TOP).$(c).lib --views-after $(c) $(ECO2_CHECK_AFTER_VIEWS)/$(DESIGN_TOP).$(c).lib) \
	    --gated-by $(ECO2_CHECK_GATED_BY) --power-report $(ECO2_CHECK_RUN)/report.json --power-limit $(ECO2_CHECK_POWER_LIMIT) \
	    --breakdown $(foreach b,$(ECO2_CHECK_POWER_BASES),$(ECO2_CHECKS_DIR)/power_breakdown_$(notdir $(b)).log) \
	    --bench-report $(ECO2_CHECK_RUN)/report.json --bench-log '$(ECO2_CHECK_BENCH_LOG)' \
	    --report $(ECO2_CHECKS_DIR)/eco2.rpt > $(ECO2_CHECKS_DIR)/eco2.log 2>&1 || true
	@grep -v '^ECO2 ' $(ECO2_CHECKS_DIR)/eco2.log || true
	@echo "report in $(ECO2_CHECKS_DIR)/eco2.rpt"
	@$(call judge,$(ECO2_CHECKS_DIR)/eco2.log,ECO2)

# The check must fail on each bad input, and pass on the good one it was
# made from. Release 1.1's layout, views and sign-off run stand in for both
# sides, and a bench run of release 1.2 for the memory test, so that every
# bad input differs from the good one by its edit alone.
ECO2_TEST_DIR := $(ECO2_CHECKS_DIR)/bad
comma := ,
ECO2_EDIT := python3 $(CASES)/eco2_bad/edit.py
ECO2_POWER_CASES := $(CASES)/eco2_power
ECO2_TEST_FLOP := u_bank0.u_bist.capture[0]$$_DFF_P_

# $(1) case, $(2) items, $(3) options
eco2_case = python3 scripts/eco2_check.py --items $(2) $(3) --report $(ECO2_TEST_DIR)/$(1).rpt > $(ECO2_TEST_DIR)/$(1).log 2>&1
eco2_good = $(call eco2_case,$(1),$(2),$(3)) || { cat $(ECO2_TEST_DIR)/$(1).log; echo "ECO2 check failed the good case $(1)"; exit 1; }
eco2_bad = if $(call eco2_case,$(1),$(2),$(3)); then cat $(ECO2_TEST_DIR)/$(1).log; echo "ECO2 check passed the bad case $(1)"; exit 1; fi
eco2_expect = grep -qF -- '$(2)' $(ECO2_TEST_DIR)/$(1).rpt || { cat $(ECO2_TEST_DIR)/$(1).rpt; echo "case $(1) lacks: $(2)"; exit 1; }

ECO2_TEST_PLACEMENT = --before-def $(ECO_FINAL_DEF) --replaced
ECO2_TEST_ARRIVALS = --arrivals-before slow $(ECO2_TEST_DIR)/arrivals_slow.txt --arrivals-before fast $(ECO2_TEST_DIR)/arrivals_fast.txt
ECO2_TEST_VIEWS = --views-before slow $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).slow.lib --views-before fast $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).fast.lib

# A sign-off bench run of release 1.2 stands in for the bench cases until
# release 1.2's own sign-off run exists
ECO2_TEST_BENCH_RUN ?= $(ECO2_SIGNOFF_DIR)
ECO2_TEST_BENCH_LOG = '$(ECO2_TEST_BENCH_RUN)/bench/run.test=mbist.log'
ECO2_TEST_BENCH = --level im2c_mbist2 --bench-report $(ECO2_TEST_BENCH_RUN)/report.json
ECO2_TEST_BENCH_1_1_LOG = '$(ECO_SIGNOFF_DIR)/bench/run.test=mbist.log'
ECO2_TEST_BENCH_1_1 = --level im2c_mbist --bench-report $(ECO_SIGNOFF_DIR)/report.json
ECO2_TEST_WORKERS := 4

test-check-eco2:
	@mkdir -p $(ECO2_TEST_DIR)
	@echo "placement: a cell moved, one resized, one removed unlisted, one listed but kept"
	@: > $(ECO2_TEST_DIR)/none.removed_cells
	@printf 'ANTENNA_11 sg13g2_antennanp test\n' > $(ECO2_TEST_DIR)/kept.removed_cells
	@$(ECO2_EDIT) def --move ANTENNA_1 --resize ANTENNA_2:sg13g2_tiehi --remove ANTENNA_10 $(ECO_FINAL_DEF) $(ECO2_TEST_DIR)/placement.def
	@$(call eco2_good,placement_good,placement cells,$(ECO2_TEST_PLACEMENT) $(ECO2_TEST_DIR)/none.removed_cells --after-def $(ECO_FINAL_DEF))
	@$(call eco2_bad,placement_bad,placement cells,$(ECO2_TEST_PLACEMENT) $(ECO2_TEST_DIR)/kept.removed_cells --after-def $(ECO2_TEST_DIR)/placement.def)
	@$(call eco2_expect,placement_bad,problem: placement: cell ANTENNA_1 of release 1.1 moved from)
	@$(call eco2_expect,placement_bad,problem: placement: cell ANTENNA_2 of release 1.1 changed from sg13g2_antennanp to sg13g2_tiehi)
	@$(call eco2_expect,placement_bad,problem: placement: cell ANTENNA_10 (sg13g2_antennanp) of release 1.1 removed but not listed as replaced)
	@$(call eco2_expect,placement_bad,problem: placement: cell ANTENNA_11 is listed as replaced but is still in the layout)
	@$(call eco2_expect,placement_bad,cells PASS: 0 added$(comma) 1 removed)

	@echo "abstract: the shape of pin clk_dsp changed"
	@awk '/^  PIN clk_dsp/{pin=1} pin && /^ +RECT /{sub(/RECT +[0-9.]+/, "RECT 0.000"); pin=0} {print}' views/$(DESIGN_TOP).lef > $(ECO2_TEST_DIR)/pin.lef
	@$(call eco2_good,abstract_good,abstract,--reference-lef views/$(DESIGN_TOP).lef --lef $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).lef)
	@$(call eco2_bad,abstract_bad,abstract,--reference-lef views/$(DESIGN_TOP).lef --lef $(ECO2_TEST_DIR)/pin.lef)
	@$(call eco2_expect,abstract_bad,problem: abstract: $(ECO2_TEST_DIR)/pin.lef differs from views/$(DESIGN_TOP).lef from line)
	@$(call eco2_expect,abstract_bad,problem: abstract: pin clk_dsp differs in direction$(comma) use or shapes)

	@echo "arcs: one setup table 11 ps late, one 9 ps late, the arcs of tx_valid dropped"
	@$(ECO2_EDIT) shift-arc --pin 'rx_i[3]' --type setup_rising --table rise_constraint --ps 11 \
	    $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).slow.lib $(ECO2_TEST_DIR)/late11.slow.lib
	@$(ECO2_EDIT) shift-arc --pin 'rx_i[3]' --type setup_rising --table rise_constraint --ps 9 \
	    $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).slow.lib $(ECO2_TEST_DIR)/late9.slow.lib
	@$(ECO2_EDIT) drop-arcs --pin tx_valid $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).fast.lib $(ECO2_TEST_DIR)/dropped.fast.lib
	@$(call eco2_good,arcs_good,arcs,$(ECO2_TEST_VIEWS) --views-after slow $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).slow.lib \
	    --views-after fast $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).fast.lib)
	@$(call eco2_good,arcs_late9,arcs,$(ECO2_TEST_VIEWS) --views-after slow $(ECO2_TEST_DIR)/late9.slow.lib \
	    --views-after fast $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).fast.lib)
	@$(call eco2_bad,arcs_late11,arcs,$(ECO2_TEST_VIEWS) --views-after slow $(ECO2_TEST_DIR)/late11.slow.lib \
	    --views-after fast $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).fast.lib)
	@$(call eco2_expect,arcs_late11,problem: arcs: slow: rx_i[3] setup_rising from clk_dsp rise_constraint differs by +11.0 ps)
	@$(call eco2_bad,arcs_dropped,arcs,$(ECO2_TEST_VIEWS) --views-after slow $(ECO_COMMITTED_VIEWS)/$(DESIGN_TOP).slow.lib \
	    --views-after fast $(ECO2_TEST_DIR)/dropped.fast.lib)
	@$(call eco2_expect,arcs_dropped,problem: arcs: fast: tx_valid setup_rising from clk_dsp rise_constraint is in the view of release 1.1$(comma) not in that of release 1.2)

	@echo "clock: arrivals of release 1.1, its engine flops hung on gates, then one flop late and every register 11 ps late"
	@if $(call clock_arrivals,$(ECO_FINAL_DB),$(VIEW_DIR),slow,$(ECO2_TEST_DIR)/arrivals_other_spef) > /dev/null; then \
	    echo "the arrival session took the parasitics of another layout"; exit 1; fi
	@grep -q '^ARRIVALS FAIL cannot run: [0-9]* loaded drivers have no parasitics' $(ECO2_TEST_DIR)/arrivals_other_spef.log
	@$(foreach c,slow fast,$(call clock_arrivals,$(ECO_FINAL_DB),$(ECO_VIEW_DIR),$(c),$(ECO2_TEST_DIR)/arrivals_$(c)) || exit 1;)
	@$(foreach c,slow fast,$(ECO2_EDIT) arrivals --gate $(ECO2_TEST_DIR)/arrivals_$(c).txt $(ECO2_TEST_DIR)/gated_$(c).txt || exit 1;)
	@$(ECO2_EDIT) arrivals --gate --register '$(ECO2_TEST_FLOP)' \
	    --value $$(awk '$$1 == "register" && $$3 > most {most = $$3} END {printf "%.6f", most + 0.002}' $(ECO2_TEST_DIR)/arrivals_slow.txt) \
	    $(ECO2_TEST_DIR)/arrivals_slow.txt $(ECO2_TEST_DIR)/late_flop_slow.txt
	@$(ECO2_EDIT) arrivals --gate --ps 11 $(ECO2_TEST_DIR)/arrivals_fast.txt $(ECO2_TEST_DIR)/late_mean_fast.txt
	@$(call eco2_good,clock_good,clock,$(ECO2_TEST_ARRIVALS) --arrivals-after slow $(ECO2_TEST_DIR)/gated_slow.txt \
	    --arrivals-after fast $(ECO2_TEST_DIR)/gated_fast.txt)
	@$(call eco2_bad,clock_late_flop,clock,$(ECO2_TEST_ARRIVALS) --arrivals-after slow $(ECO2_TEST_DIR)/late_flop_slow.txt \
	    --arrivals-after fast $(ECO2_TEST_DIR)/gated_fast.txt)
	@$(call eco2_expect,clock_late_flop,problem: clock: slow: gated flop $(ECO2_TEST_FLOP) arrives at)
	@$(call eco2_bad,clock_late_mean,clock,$(ECO2_TEST_ARRIVALS) --arrivals-after slow $(ECO2_TEST_DIR)/gated_slow.txt \
	    --arrivals-after fast $(ECO2_TEST_DIR)/late_mean_fast.txt)
	@$(call eco2_expect,clock_late_mean,problem: clock: fast: mean register arrival moved by +11.00 ps$(comma) more than 10 ps)
	@$(call eco2_bad,clock_ungated,clock,$(ECO2_TEST_ARRIVALS) --arrivals-after slow $(ECO2_TEST_DIR)/arrivals_slow.txt \
	    --arrivals-after fast $(ECO2_TEST_DIR)/gated_fast.txt)
	@$(call eco2_expect,clock_ungated,problem: clock: slow: engine flop $(ECO2_TEST_FLOP) is not behind a clock gate of u_bank0)
	@$(call eco2_expect,clock_ungated,problem: clock: slow: no gated flop of u_bank0)

	@echo "power: 83.1 mW, and a breakdown whose parts do not add up"
	@$(call eco2_good,power_good,power,--power-report $(ECO2_POWER_CASES)/good/report.json --breakdown $(ECO2_POWER_CASES)/good/breakdown.log)
	@$(call eco2_bad,power_over,power,--power-report $(ECO2_POWER_CASES)/over/report.json --breakdown $(ECO2_POWER_CASES)/over/breakdown.log)
	@$(call eco2_expect,power_over,problem: power: power 83.100 mW is above 83.0 mW)
	@$(call eco2_bad,power_unbalanced,power,--power-report $(ECO2_POWER_CASES)/unbalanced/report.json \
	    --breakdown $(ECO2_POWER_CASES)/unbalanced/breakdown.log)
	@$(call eco2_expect,power_unbalanced,parts add up to 1.400 mW$(comma) not the difference +1.511 mW)

	@echo "bench: release 1.2's log, then copies with a wrong element, a fault line dropped or cut short, an address changed or missing, a test time of 5129 cycles"
	@$(ECO2_EDIT) log --line 'ring frame 80: MBIST_STATUS' \
	    --replace 'ring frame 80: MBIST_STATUS 00000c12, busy 0, done 1, refused 0, u_bank0 failed (background 1, element 4)' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/wrong_element.log
	@$(ECO2_EDIT) log --line 'u_bank1: column fault' $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/dropped_fault.log
	@$(ECO2_EDIT) log --line 'u_bank0: coupling fault at word 201' --replace 'u_bank0: coupling fault at word 201 bit 30 in test session 3' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/unread_fault.log
	@$(ECO2_EDIT) log --line 'ring frame 111: MBIST_FAIL_ADDRESS' --replace 'ring frame 111: MBIST_FAIL_ADDRESS 0000c900' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/wrong_address.log
	@$(ECO2_EDIT) log --line 'ring frame 41: MBIST_FAIL_ADDRESS' $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/no_address.log
	@$(ECO2_EDIT) report --figure bench_mbist_cycles --value 5129 $(ECO2_TEST_BENCH_RUN)/report.json $(ECO2_TEST_DIR)/report_5129.json
	@$(ECO2_EDIT) log --line 'frames with a free done bit:' --replace 'frames with a free done bit: 1 left with it set, 0 with it clear' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/unexcused_read.log
	@$(call eco2_good,bench_good,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_BENCH_LOG))
	@$(call eco2_expect,bench_good,bench PASS: 5128 cycles$(comma) 23 of 23 faults found as predicted)
	@$(call eco2_bad,bench_wrong_element,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/wrong_element.log)
	@$(call eco2_expect,bench_wrong_element,problem: bench: coupling_neighbour fault in u_bank0$(comma) session 16: found at  44 e4 b1$(comma) predicted  44 e3 b1)
	@$(call eco2_bad,bench_dropped_fault,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/dropped_fault.log)
	@$(call eco2_expect,bench_dropped_fault,problem: bench: 23 faults declared$(comma) 22 fault lines read)
	@$(call eco2_expect,bench_dropped_fault,failed memories u_bank1$(comma) those with a fault none)
	@$(call eco2_bad,bench_unread_fault,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/unread_fault.log)
	@$(call eco2_expect,bench_unread_fault,problem: bench: unparsed line 5: u_bank0: coupling fault at word 201 bit 30 in test session 3)
	@$(call eco2_expect,bench_unread_fault,problem: bench: 23 faults declared$(comma) 22 fault lines read)
	@$(call eco2_bad,bench_wrong_address,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/wrong_address.log)
	@$(call eco2_expect,bench_wrong_address,problem: bench: column fault in u_bank1$(comma) session 24: found at 201 e1 b0$(comma) predicted 200 e1 b0)
	@$(call eco2_bad,bench_no_address,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/no_address.log)
	@$(call eco2_expect,bench_no_address,problem: bench: coupling fault in u_bank0$(comma) session 3: no failing address read)
	@$(call eco2_bad,bench_unexcused_read,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/unexcused_read.log)
	@$(call eco2_expect,bench_unexcused_read,read after the DSP reset)
	@$(call eco2_bad,bench_cycles,bench,--level im2c_mbist2 --bench-report $(ECO2_TEST_DIR)/report_5129.json --bench-log $(ECO2_TEST_BENCH_LOG))
	@$(call eco2_expect,bench_cycles,problem: bench: memory test of all four memories takes 5129 cycles$(comma) not 5128)

	@echo "bench: the mid-test start not refused or its selection not stored, a test register off its reset value, a short session, a phase naming another fault, a result dropped or taken from another test"
	@$(ECO2_EDIT) log --line 'ring frame 108: MBIST_STATUS' --replace 'ring frame 108: MBIST_STATUS 00000001, busy 1, done 0, refused 0' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/not_refused.log
	@$(ECO2_EDIT) log --line 'ring frame 109: MBIST_CONTROL' --replace 'ring frame 109: MBIST_CONTROL 000000f0, select 1111' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/not_stored.log
	@$(ECO2_EDIT) log --line 'ring frame 35: MBIST_CYCLES' --replace 'ring frame 35: MBIST_CYCLES 5128' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/reset_value.log
	@$(ECO2_EDIT) log --line 'u_bank1: test session 24 held' --replace 'u_bank1: test session 24 held BIST_EN for 5121 edges' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/short_session.log
	@$(ECO2_EDIT) log --line 'cycle 36752: phase f' --replace 'cycle 36752: phase f: coupling fault in u_bank0, word 20 on 22, bit 4' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/other_fault.log
	@$(ECO2_EDIT) log --line 'ring frame 26: MBIST_STATUS' $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/no_result.log
	@$(ECO2_EDIT) log --line 'ring frame 19: MBIST_STATUS' \
	    --replace 'ring frame 19: MBIST_STATUS 00000116, busy 0, done 1, refused 1, u_bank0 failed (background 0, element 1)' \
	    $(ECO2_TEST_BENCH_LOG) $(ECO2_TEST_DIR)/stale_result.log
	@$(call eco2_bad,bench_not_refused,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/not_refused.log)
	@$(call eco2_expect,bench_not_refused,status 00000001 after the start in mid-test$(comma) not refused with busy or done)
	@$(call eco2_bad,bench_not_stored,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/not_stored.log)
	@$(call eco2_expect,bench_not_stored,problem: bench: line 335: select 1111 after the start in mid-test)
	@$(call eco2_bad,bench_reset_value,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/reset_value.log)
	@$(call eco2_expect,bench_reset_value,MBIST_CYCLES reads 5128 after the DSP reset$(comma) not its reset value 0)
	@$(call eco2_bad,bench_short_session,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/short_session.log)
	@$(call eco2_expect,bench_short_session,u_bank1 held BIST_EN for 5121 edges in session 24$(comma) not C + 2 = 5122)
	@$(call eco2_bad,bench_other_fault,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/other_fault.log)
	@$(call eco2_expect,bench_other_fault,phase f names coupling fault in u_bank0$(comma) word 20 on 22$(comma) bit 4$(comma) not the fault of session 8 of u_bank0)
	@$(call eco2_bad,bench_no_result,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/no_result.log)
	@$(call eco2_expect,bench_no_result,the test of u_rx_window starting at 50540000 has no result read)
	@$(call eco2_bad,bench_stale_result,bench,$(ECO2_TEST_BENCH) --bench-log $(ECO2_TEST_DIR)/stale_result.log)
	@$(call eco2_expect,bench_stale_result,status 00000116 is read before its test ends and is not the result of the test before)

	@echo "bench: release 1.1's log on release 1.1's march, without the window test's result, and on release 1.2's march"
	@$(ECO2_EDIT) log --line 'ring frame 26: MBIST_STATUS' $(ECO2_TEST_BENCH_1_1_LOG) $(ECO2_TEST_DIR)/no_result_1_1.log
	@$(call eco2_good,bench_release_1_1,bench,--bench-march 1.1 $(ECO2_TEST_BENCH_1_1) --bench-log $(ECO2_TEST_BENCH_1_1_LOG))
	@$(call eco2_bad,bench_release_1_1_no_result,bench,--bench-march 1.1 $(ECO2_TEST_BENCH_1_1) --bench-log $(ECO2_TEST_DIR)/no_result_1_1.log)
	@$(call eco2_expect,bench_release_1_1_no_result,the test of u_rx_window starting at 50540000 has no result read)
	@$(call eco2_bad,bench_release_1_1_on_1_2,bench,$(ECO2_TEST_BENCH_1_1) --bench-log $(ECO2_TEST_BENCH_1_1_LOG))
	@$(call eco2_expect,bench_release_1_1_on_1_2,problem: bench: stuck0 fault in u_bank0$(comma) session 4: found at  90 e2 b0$(comma) predicted  90 e1 b0)

	@echo "bench: the march model against the specification's table, and release 1.1's march against release 1.2's table"
	@python3 scripts/eco2_check.py --self-test 1.2 --workers $(ECO2_TEST_WORKERS) > $(ECO2_TEST_DIR)/self_test.log 2>&1 || \
	    { cat $(ECO2_TEST_DIR)/self_test.log; echo "the march model disagrees with the specification's table"; exit 1; }
	@grep '^SELF-TEST\|faults compared' $(ECO2_TEST_DIR)/self_test.log
	@python3 scripts/eco2_check.py --bench-march 1.1 --self-test 1.1 --workers $(ECO2_TEST_WORKERS) > $(ECO2_TEST_DIR)/self_test_1_1.log 2>&1 || \
	    { cat $(ECO2_TEST_DIR)/self_test_1_1.log; echo "release 1.1's march model disagrees with release 1.1's table"; exit 1; }
	@grep '^SELF-TEST\|faults compared' $(ECO2_TEST_DIR)/self_test_1_1.log
	@if python3 scripts/eco2_check.py --bench-march 1.1 --self-test 1.2 --workers $(ECO2_TEST_WORKERS) > $(ECO2_TEST_DIR)/self_test_bad.log 2>&1; then \
	    cat $(ECO2_TEST_DIR)/self_test_bad.log; echo "the self-test passed release 1.1's march against release 1.2's table"; exit 1; fi
	@for line in 'u_bank0: march of release 1.1 takes 3074 cycles, not 5120' \
	    'u_bank0 column word 0 bit 0 second word 0: model none, table 128 e1 b0'; do \
	    grep -qF "problem: self-test: $$line" $(ECO2_TEST_DIR)/self_test_bad.log || { echo "the self-test lacks: $$line"; exit 1; }; done
	@echo "ECO2 check fails on every bad input and passes the good ones as it should"

# Project checks on the second ECO's finished layout, with release 1.2's
# patched RTL, its views and chains, and reports delivered to
# reports/im2c_mbist2. The stamp follows the second ECO's own layout inputs;
# ECO2_LAYOUT_SCRIPTS names any helper script that its stages run.
ECO2_LAYOUT_SCRIPTS ?=
ECO2_LAYOUT_SOURCES = $(ECO_LAYOUT_SOURCES) $(sort $(wildcard eco/mbist2/*.patch)) $(sort $(wildcard flow/eco_mbist2/*.tcl)) \
    flow/eco_mbist2.mk $(ECO2_LAYOUT_SCRIPTS)
ECO2_CHECK_SETTINGS = CHECK_DB=$(ECO2_FINAL_DB) CHECK_FINAL_DB=$(ECO2_FINAL_DB) CHECK_VIEW_DIR=$(ECO2_VIEW_DIR) \
    CHECK_SPEF=$(ECO2_VIEW_DIR)/$(DESIGN_TOP).slow.spef CHECKS_DIR=$(ECO2_CHECKS_DIR) REPORTS_DIR=reports/im2c_mbist2 \
    CHECK_RTL_FILES="$(ECO2_RTL_FILES)" STITCH_LOG=$(ECO2_STITCH_LOG) LAYOUT_SOURCES="$(ECO2_LAYOUT_SOURCES)" \
    CHECKS="$(CHECKS) eco2"
eco2-checks: eco2-back eco2-source
	$(MAKE) checks $(ECO2_CHECK_SETTINGS)

# The kit's extra DRC rules on release 1.2's GDS
# A release run leaves them out for a design of over 10,000 cells, so this
# run of the DRC group alone adds them. It takes over an hour.
eco2-drc-extra:
	signoff run signoff/im2c_mbist2.toml --only drc --out build/signoff/drc_extra_mbist2

# Whole sign-off of release 1.2 alone: the three layouts, the sign-off
# command on release 1.2's level, then its own checks, whose ECO check reads
# that run's power and bench log
ECO2_SIGNOFF_LOG := build/signoff/im2c_mbist2.log
.PHONY: signoff-im2c_mbist2
signoff-im2c_mbist2: back eco-back eco-source eco-synth eco-netlist eco2-back eco2-source eco2-synth eco2-netlist
	mkdir -p $(dir $(ECO2_SIGNOFF_LOG))
	-signoff run signoff/im2c_mbist2.toml --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_OPTIONS) 2>&1 | tee $(ECO2_SIGNOFF_LOG)
	-$(MAKE) eco2-checks
	-python3 scripts/run_times.py $(ECO2_FLOW_DIR) $(ECO2_SIGNOFF_DIR)/report.json synth patch $(ECO2_STAGES) > build/signoff/run_times_mbist2.txt 2>&1
	@echo "sign-off im2c_mbist2: $$(grep '^SIGNOFF' $(ECO2_SIGNOFF_LOG) | tail -1)"
	@echo "own checks on the second ECO's layout:"
	@cat $(ECO2_CHECKS_DIR)/verdicts.txt
	@grep -q '^SIGNOFF PASS' $(ECO2_SIGNOFF_LOG) && ! grep -q FAIL $(ECO2_CHECKS_DIR)/verdicts.txt

# Release 1.5's release run alone: the three layouts, its own checks and
# the sign-off with the release bars. Its ECO check's power and bench items
# read the sign-off runs of levels im2c and im2c_mbist, which make release
# makes, so alone it ends with an error on them.
.PHONY: release-im2c_mbist2
release-im2c_mbist2:
	$(MAKE) signoff-im2c_mbist2 SIGNOFF_OPTIONS=--release

# Small picture of release 1.2's routed layout for the README, committed
.PHONY: eco2-readme-image
eco2-readme-image: $(ECO2_FINAL_DB) flow/image.tcl
	@mkdir -p doc/images
	@IMAGE_RESOLUTION=3.0 IMAGE_DEF=$(ECO2_FINAL_DEF) IMAGE_PNG=doc/images/layout_mbist2.png \
	    $(call run_view,flow/image.tcl,$(ECO2_FLOW_DIR)/image_readme.log)
	@ls -l doc/images/layout_mbist2.png
