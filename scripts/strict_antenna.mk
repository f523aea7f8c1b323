# Strict antenna check

STRICT_GDS ?= $(FLOW_DIR)/final.gds
STRICT_DIR ?= $(FLOW_DIR)/strict_antenna
STRICT_REPORT ?= $(REPORT_DIR)/strict_antenna.rpt
STRICT_THREADS ?= 4
STRICT_CASE_DIR ?= $(FLOW_DIR)/strict_antenna_cases

# Name the log after the report, so that two runs into separate folders
# keep separate logs
strict-antenna: $(STRICT_GDS) | $(LOG_DIR)
	python3 scripts/strict_antenna.py $(STRICT_GDS) $(DESIGN_NAME) $(STRICT_DIR) $(STRICT_REPORT) $(STRICT_THREADS) 2>&1 | \
	    tee $(LOG_DIR)/$(basename $(notdir $(STRICT_REPORT))).log

strict-antenna-cases: | $(LOG_DIR)
	tests/cases/strict_antenna/run_cases.sh scripts/strict_antenna.py $(STRICT_CASE_DIR) $(STRICT_THREADS) 2>&1 | \
	    tee $(LOG_DIR)/strict_antenna_cases.log

.PHONY: strict-antenna strict-antenna-cases
