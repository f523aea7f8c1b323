# Strict antenna check

STRICT_GDS ?= $(FLOW_DIR)/final.gds
STRICT_DIR ?= $(FLOW_DIR)/strict_antenna
STRICT_REPORT ?= $(REPORT_DIR)/strict_antenna.rpt
STRICT_THREADS ?= 4
STRICT_CASE_DIR ?= $(FLOW_DIR)/strict_antenna_cases
STRICT_BAD_DIR ?= $(FLOW_DIR)/strict_antenna_bad
STRICT_BAD_REPORT ?= $(REPORT_DIR)/strict_antenna_bad.rpt

# Name the log after the report, so that two runs into separate folders
# keep separate logs
strict-antenna: $(STRICT_GDS) | $(LOG_DIR)
	python3 scripts/strict_antenna.py $(STRICT_GDS) $(DESIGN_NAME) $(STRICT_DIR) $(STRICT_REPORT) $(STRICT_THREADS) 2>&1 | \
	    tee $(LOG_DIR)/$(basename $(notdir $(STRICT_REPORT))).log

strict-antenna-cases: | $(LOG_DIR)
	tests/cases/strict_antenna/run_cases.sh scripts/strict_antenna.py $(STRICT_CASE_DIR) $(STRICT_THREADS) 2>&1 | \
	    tee $(LOG_DIR)/strict_antenna_cases.log

# The known-bad GDS must fail on an antenna place above 220, and a check that
# could not run (exit 2) does not count
strict-antenna-bad: | $(LOG_DIR)
	@test -n "$(STRICT_BAD_GDS)" || { echo "strict antenna: FAIL, give the known-bad GDS as STRICT_BAD_GDS"; exit 1; }
	@test -f "$(STRICT_BAD_GDS)" || { echo "strict antenna: FAIL, no GDS $(STRICT_BAD_GDS)"; exit 1; }
	status=0; \
	python3 scripts/strict_antenna.py $(STRICT_BAD_GDS) $(DESIGN_NAME) $(STRICT_BAD_DIR) $(STRICT_BAD_REPORT) $(STRICT_THREADS) 2>&1 | \
	    tee $(LOG_DIR)/strict_antenna_bad.log || status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "strict antenna: FAIL, the check on the known-bad GDS gave exit $$status, not 1" | tee -a $(LOG_DIR)/strict_antenna_bad.log; \
	    exit 1; \
	fi; \
	if ! awk '$$1 ~ /^[0-9]+$$/ && $$3 + 0 > 220 && $$8 == "yes" {found = 1} END {exit !found}' $(STRICT_BAD_REPORT); then \
	    echo "strict antenna: FAIL, $(STRICT_BAD_REPORT) lists no place above 220" | tee -a $(LOG_DIR)/strict_antenna_bad.log; \
	    exit 1; \
	fi; \
	echo "strict antenna: the known-bad GDS failed as expected" | tee -a $(LOG_DIR)/strict_antenna_bad.log

.PHONY: strict-antenna strict-antenna-cases strict-antenna-bad
