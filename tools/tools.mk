# Tool commands

# Synthesis
SYNTH_TOOL := gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# Layout steps: run one flow script, log kept beside the database
PNR_TOOL := laypnr
run_layout = $(PNR_TOOL) -threads 8 -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# Pictures come from the open tool, which reads DEF
VIEW_TOOL := openroad
run_view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }

# Warnings of the timer that mean a constraint matched nothing
UNMATCHED_CONSTRAINT := STA-036[0-9]|STA-0471
find_unmatched = ! grep -E '$(UNMATCHED_CONSTRAINT)' $(1)

# Warnings of the timer's setup check that mean an endpoint or a port is not timed
CONSTRAINT_GAP := unconstrained endpoints|output ports missing|unclocked register|no clock
find_gaps = ! grep -E -A5 '$(CONSTRAINT_GAP)' $(1)

# Equivalence of the placed netlist with the RTL
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down. Scan is off (scan_en 0)
# and the scan outputs are left out of both sides. Synthesis keeps every
# register by name, so registers are paired one to one and each next state
# is proved, which is the strict claim. With two clocks the pulse rule is
# off, so glitches and crossings are not judged here.
EQ_TOOL := eqcheck
define equivalence
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 scripts/drop_port.py $(2) $(1)/in/net.v scan_out
	rm -rf $(1)/in/stages && cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_TOP)"; \
	  echo "verilog_design2_top: $(DESIGN_TOP)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIB_FILES)))]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_dsp, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 8"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQ_TOOL) --config job.yaml
endef
comma := ,

# Simulation in four states from X, the kit's models in their functional form
SIM_TOOL := poppy
simulate = $(SIM_TOOL) sim +define+FUNCTIONAL -f $(1) --top $(2) --threads 4 --cache $(dir $(3))sim_cache $(4) > $(3) 2>&1
# Gate level, with the cells' specify blocks off
simulate_netlist = $(SIM_TOOL) sim +define+FUNCTIONAL -nospecify -f $(1) --top $(2) --threads 4 --cache $(dir $(3))sim_cache $(4) > $(3) 2>&1

# Tree builder's own options: bound the skew, which it otherwise spends on data paths
CTS_TOOL_OPTIONS := -max_skew 0.25
export CTS_TOOL_OPTIONS

# Header line that the layout tool writes at the top of every view, naming
# its build; make views replaces it with a plain note
WRITER_HEADER := generated-by
