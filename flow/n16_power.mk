# Power of the derivative on the reference workload, by part and by window

# Breakdown of one sign-off run by unit, register clocking and tree level
# (release 2.0 by default: make power-units)
POWER_UNITS_RUN ?= build/signoff/im2c_n16
POWER_UNITS_NETLIST ?= build/n16/flow/views/im2c_n16.v
POWER_UNITS_OUT ?= build/power_units/im2c_n16
TYP_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: power-units test-power-units step-times
power-units:
	@mkdir -p $(POWER_UNITS_OUT)
	python3 scripts/power_units.py $(POWER_UNITS_RUN) $(POWER_UNITS_NETLIST) $(TYP_CELL_LIB) \
	    --out $(POWER_UNITS_OUT)/units.txt --registers $(POWER_UNITS_OUT)/registers.tsv

# The breakdown must stop on a register that no clock tree reaches
test-power-units:
	@mkdir -p build/power_units
	@if python3 scripts/power_units.py tests/cases/power_units_bad/run tests/cases/power_units_bad/netlist.v $(TYP_CELL_LIB) \
	    > build/power_units/bad.log 2>&1; then cat build/power_units/bad.log; echo "power breakdown passed a register on no clock"; exit 1; fi
	@grep -q "power_units: 1 registers on no clock, first u_ring.orphan_reg" build/power_units/bad.log
	@echo "power breakdown stops on the register on no clock as it should"

# Step starts of the workload run on the derivative's RTL, which set the
# window of full-window steps below
step-times: $(N16_DESIGN)
	@mkdir -p build/power_window
	@printf '%s\n' build/n16/src/tb/im2c_tb.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("$(N16_DESIGN)"))["files"]))') \
	    build/n16/src/tb/memory_models/*.sv $(KIT_CELL_MODELS) scripts/step_probe.sv > build/power_window/step_files.txt
	@$(call simulate,build/power_window/step_files.txt,im2c_tb,build/power_window/steps.log,--top step_probe +test=workload) || \
	    { tail -20 build/power_window/steps.log; exit 1; }
	@grep -q '^BENCH PASS' build/power_window/steps.log
	@grep -E '^step (0|63|64|99) ' build/power_window/steps.log

# Power over the steps with a full window: the 65th step of the workload is
# the first with a downdate (since_init reaches the window of 64), and the
# window ends one step interval after the start of the 100th step. The
# level's own configuration runs its power check with that window, so the
# settings are those of its sign-off. Level im2c_n16_lp holds this window
# in its locked limits, so its own sign-off gives the figure.
POWER_WINDOW_FROM_NS := 334059
POWER_WINDOW_TO_NS := 521700
POWER_WINDOW_LEVELS := im2c_n16
.PHONY: $(addprefix power-window-,$(POWER_WINDOW_LEVELS))
$(addprefix power-window-,$(POWER_WINDOW_LEVELS)): power-window-%:
	@mkdir -p build/power_window
	@{ cat signoff/$*.toml; echo; echo "from_ns = $(POWER_WINDOW_FROM_NS)"; echo "to_ns = $(POWER_WINDOW_TO_NS)"; } > build/power_window/$*.toml
	@tail -1 signoff/$*.toml | grep -q '^\]$$' || { echo "signoff/$*.toml does not end in its [power] table"; exit 1; }
	-signoff run build/power_window/$*.toml --only power --out build/power_window/$* > build/power_window/$*.log 2>&1
	@grep -E '^SIGNOFF' build/power_window/$*.log
	@python3 -c 'import json; f=json.load(open("build/power_window/$*/report.json"))["figures"]; print("power over the full-window steps: %.3f mW (window %.0f ns)" % (f["power_mw"], f["workload_ns"]))'
