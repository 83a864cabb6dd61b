# Tool commands of level im2c_n16_lp's clock tree, power estimate and checks

# Tree builder's options of level im2c_n16_lp
# Release 2.0's skew bound, with the leaves at the library's slew. Release
# 2.1 let them aim at 150 ps, which made the gated tree of release 2.2 too
# late for the root fit to meet its mean arrival targets.
LP_CTS_TOOL_OPTIONS := $(CTS_TOOL_OPTIONS)

# Wire estimates that foretell the extraction from the kit's rules
CTS_FORECAST_COMMANDS = set_extraction_rules_file $(RCX_RULES)
export LP_CTS_TOOL_OPTIONS CTS_FORECAST_COMMANDS

# Gate-level workload run that writes the activity of the block's nets
# $(1) file list, $(2) output folder
POWER_SIM_TOOL := poppy
simulate_activity = $(POWER_SIM_TOOL) sim +define+FUNCTIONAL -nospecify -f $(1) --top im2c_tb --threads 4 \
    --cache $(2)/sim_cache +test=workload --activity $(2)/workload.saif --activity-scope im2c_tb.dut > $(2)/simulation.log 2>&1

# Layout sessions on four threads
# $(1) script, $(2) log
POWER_PNR_TOOL := laypnr
run_layout_4 = $(POWER_PNR_TOOL) -threads 4 -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1
