# Power of the derivative on the reference workload, by part and by window

# Breakdown of one sign-off run by unit, register clocking and tree level
# (release 2.0 by default: make power-units)
POWER_UNITS_RUN ?= build/signoff/im2c_n16
POWER_UNITS_NETLIST ?= build/n16/flow/views/im2c_n16.v
POWER_UNITS_OUT ?= build/power_units/im2c_n16
TYP_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
UNITS_TABLES = --registers $(1)/registers.tsv --groups $(1)/groups.tsv --multipliers $(1)/multipliers.tsv \
    --memories $(1)/memories.tsv --gates $(1)/gates.tsv
.PHONY: power-units test-power-units step-times
power-units:
	@mkdir -p $(POWER_UNITS_OUT)
	python3 scripts/power_units.py $(POWER_UNITS_RUN) $(POWER_UNITS_NETLIST) $(TYP_CELL_LIB) \
	    --out $(POWER_UNITS_OUT)/units.txt $(call UNITS_TABLES,$(POWER_UNITS_OUT))

# The breakdown must stop on a register that no clock tree reaches
test-power-units:
	@mkdir -p build/power_units
	@if python3 scripts/power_units.py tests/cases/power_units_bad/run tests/cases/power_units_bad/netlist.v $(TYP_CELL_LIB) \
	    > build/power_units/bad.log 2>&1; then cat build/power_units/bad.log; echo "power breakdown passed a register on no clock"; exit 1; fi
	@grep -q "power_units: 1 registers on no clock, first u_ring.orphan_reg" build/power_units/bad.log
	@echo "power breakdown stops on the register on no clock as it should"

# Step starts of the workload run on a level's RTL, and the window of
# full-window steps that they give: from the first step with a downdate
# (since_init at the window of 64) to one step interval after the start of
# the 100th step. make step-times is the derivative's.
STEP_TIMES_DESIGN_im2c_n16 := $(N16_DESIGN)
STEP_TIMES_DESIGN_im2c_n16_lp := build/n16_lp/design.json
STEP_TIMES_DESIGN_im2c_mbist2 := build/eco/mbist2/design.json
STEP_TIMES_LEVELS := im2c_n16 im2c_n16_lp im2c_mbist2
STEP_TIMES_DIR ?= build/power_window
.PHONY: $(addprefix step-times-,$(STEP_TIMES_LEVELS))
step-times: $(N16_DESIGN)
	@$(MAKE) --no-print-directory step-times-im2c_n16

$(addprefix step-times-,$(STEP_TIMES_LEVELS)): step-times-%:
	@test -f $(STEP_TIMES_DESIGN_$*) || { echo "no $(STEP_TIMES_DESIGN_$*): build level $* first"; exit 1; }
	@mkdir -p $(STEP_TIMES_DIR)/steps_$*
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["bench"]["files"] + design["files"]))' \
	    $(STEP_TIMES_DESIGN_$*) > $(STEP_TIMES_DIR)/steps_$*/files.txt
	@printf '%s\n' $(sort $(wildcard $(dir $(STEP_TIMES_DESIGN_$*))src/tb/memory_models/*.sv)) $(KIT_CELL_MODELS) scripts/step_probe.sv \
	    >> $(STEP_TIMES_DIR)/steps_$*/files.txt
	@echo "simulating the workload on the RTL of $(STEP_TIMES_DESIGN_$*)"
	@$(call simulate,$(STEP_TIMES_DIR)/steps_$*/files.txt,im2c_tb,$(STEP_TIMES_DIR)/steps_$*/steps.log,--top step_probe +test=workload) || \
	    { tail -20 $(STEP_TIMES_DIR)/steps_$*/steps.log; exit 1; }
	@grep -q '^BENCH PASS' $(STEP_TIMES_DIR)/steps_$*/steps.log || { tail -20 $(STEP_TIMES_DIR)/steps_$*/steps.log; exit 1; }
	@grep -E '^step (0|63|64|98|99) ' $(STEP_TIMES_DIR)/steps_$*/steps.log
	@awk '/^step [0-9]+ starts at [0-9]+ ps, since_init [0-9]+$$/ { start[$$2] = $$5; if (first == "" && $$8 >= 64) first = $$2 } \
	    END { if (first == "" || !(99 in start) || !(98 in start)) { print "no full-window step or fewer than 100 steps"; exit 1 } \
	          printf "full-window steps of $*: from step %d (from 0, the first with a downdate) to one step interval after step 99, %d to %d ns\n", \
	              first, start[first] / 1000, (2 * start[99] - start[98]) / 1000 }' $(STEP_TIMES_DIR)/steps_$*/steps.log

# Power over the steps with a full window: the 65th step of the workload is
# the first with a downdate (since_init reaches the window of 64), and the
# window ends one step interval after the start of the 100th step. The
# level's own configuration runs its power check with that window, so the
# settings are those of its sign-off. Level im2c_n16_lp holds this window
# in its locked limits, so its own sign-off gives the figure.
POWER_WINDOW_FROM_NS := 334059
POWER_WINDOW_TO_NS := 521700
# Release 1.2 (im2c_mbist2, 12 terms) has the same step starts, since the
# step interval counts receive samples (make step-times-im2c_mbist2), so its
# full-window steps take the same window.
POWER_WINDOW_LEVELS := im2c_n16 im2c_mbist2
POWER_WINDOW_CORES ?= 4
.PHONY: $(addprefix power-window-,$(POWER_WINDOW_LEVELS))
$(addprefix power-window-,$(POWER_WINDOW_LEVELS)): power-window-%:
	@mkdir -p build/power_window
	@{ cat signoff/$*.toml; echo; echo "from_ns = $(POWER_WINDOW_FROM_NS)"; echo "to_ns = $(POWER_WINDOW_TO_NS)"; } > build/power_window/$*.toml
	@tail -1 signoff/$*.toml | grep -q '^\]$$' || { echo "signoff/$*.toml does not end in its [power] table"; exit 1; }
	-signoff run build/power_window/$*.toml --only power -j $(POWER_WINDOW_CORES) --out build/power_window/$* > build/power_window/$*.log 2>&1
	@grep -E '^SIGNOFF' build/power_window/$*.log
	@python3 -c 'import json; f=json.load(open("build/power_window/$*/report.json"))["figures"]; print("power over the full-window steps: %.3f mW (window %.0f ns)" % (f["power_mw"], f["workload_ns"]))'

# Breakdown of level im2c_n16_lp over the full-window steps: its sign-off
# power run (whose limits set the window) by unit, gate, register group,
# multiplier, tree level and memory, then a probe of the level's RTL on the
# workload for each free-running group's hold share, each multiplier's use
# and each memory's enabled cycles, and the levers' savings from both
LP_BREAKDOWN_RUN ?= build/signoff/im2c_n16_lp
LP_BREAKDOWN_NETLIST ?= build/n16_lp/flow/views/im2c_n16.v
LP_BREAKDOWN_DESIGN ?= build/n16_lp/design.json
LP_BREAKDOWN_OUT ?= build/power_breakdown/im2c_n16_lp
.PHONY: lp-power-breakdown test-hold-probe test-power-levers
lp-power-breakdown:
	@test -f $(LP_BREAKDOWN_DESIGN) || { echo "no $(LP_BREAKDOWN_DESIGN): build the level's sources first"; exit 1; }
	@mkdir -p $(LP_BREAKDOWN_OUT)
	python3 scripts/power_units.py $(LP_BREAKDOWN_RUN) $(LP_BREAKDOWN_NETLIST) $(TYP_CELL_LIB) \
	    --out $(LP_BREAKDOWN_OUT)/units.txt $(call UNITS_TABLES,$(LP_BREAKDOWN_OUT)) > $(LP_BREAKDOWN_OUT)/units.log
	@head -1 $(LP_BREAKDOWN_OUT)/units.txt
	python3 scripts/hold_probe.py $(LP_BREAKDOWN_OUT)/groups.tsv $(dir $(LP_BREAKDOWN_DESIGN))src/rtl \
	    $(POWER_WINDOW_FROM_NS) $(POWER_WINDOW_TO_NS) --out $(LP_BREAKDOWN_OUT)/hold_probe.sv
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["bench"]["files"] + design["files"]))' \
	    $(LP_BREAKDOWN_DESIGN) > $(LP_BREAKDOWN_OUT)/files.txt
	@printf '%s\n' $(sort $(wildcard $(dir $(LP_BREAKDOWN_DESIGN))src/tb/memory_models/*.sv)) $(KIT_CELL_MODELS) \
	    scripts/step_probe.sv $(LP_BREAKDOWN_OUT)/hold_probe.sv >> $(LP_BREAKDOWN_OUT)/files.txt
	@echo "simulating the workload on the RTL of $(LP_BREAKDOWN_DESIGN) with the hold probe"
	@$(call simulate,$(LP_BREAKDOWN_OUT)/files.txt,im2c_tb,$(LP_BREAKDOWN_OUT)/hold.log,--top step_probe --top hold_probe +test=workload) || \
	    { tail -20 $(LP_BREAKDOWN_OUT)/hold.log; exit 1; }
	@grep -E '^step (64|99) |^HOLD window' $(LP_BREAKDOWN_OUT)/hold.log
	python3 scripts/power_levers.py $(LP_BREAKDOWN_OUT) $(LP_BREAKDOWN_OUT)/hold.log \
	    --out $(LP_BREAKDOWN_OUT)/levers.txt --holds $(LP_BREAKDOWN_OUT)/holds.tsv > $(LP_BREAKDOWN_OUT)/levers.log
	@sed -n '/^levers by/,$$p' $(LP_BREAKDOWN_OUT)/levers.txt

# The probe must stop on a group that names no register of the RTL
test-hold-probe:
	@mkdir -p build/power_breakdown
	@if python3 scripts/hold_probe.py tests/cases/hold_probe_bad/groups.tsv tests/cases/hold_probe_bad/rtl 100 200 \
	    --out build/power_breakdown/bad_probe.sv > build/power_breakdown/bad_probe.log 2>&1; then \
	    cat build/power_breakdown/bad_probe.log; echo "hold probe passed a group that is not in the RTL"; exit 1; fi
	@grep -q "hold_probe: group u_rls.u_gain.stale_q names no register of the RTL" build/power_breakdown/bad_probe.log || \
	    { cat build/power_breakdown/bad_probe.log; exit 1; }
	@echo "hold probe stops on the group that is not in the RTL as it should"

# The levers must stop on a free-running group that the probe did not count
test-power-levers:
	@mkdir -p build/power_breakdown
	@if python3 scripts/power_levers.py tests/cases/power_levers_bad tests/cases/power_levers_bad/hold.log \
	    > build/power_breakdown/bad_levers.log 2>&1; then \
	    cat build/power_breakdown/bad_levers.log; echo "levers passed a group with no hold count"; exit 1; fi
	@grep -q "power_levers: probe has no hold count for group u_rls.u_gain.weight_sum" build/power_breakdown/bad_levers.log || \
	    { cat build/power_breakdown/bad_levers.log; exit 1; }
	@echo "levers stop on the group with no hold count as they should"
