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
