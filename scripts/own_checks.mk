# Own checks of a finished database

OWN_CHECKS := clock-report hold-share signal-layers signal-layers-low scan-shift scan-shift-broken reset-x reset-x-noreset
.PHONY: $(OWN_CHECKS)

clock-report: $(FINAL_ODB) | $(LOG_DIR) $(REPORT_DIR)
	CLOCK_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl 2>&1 | \
	    tee $(LOG_DIR)/clock_report.log

hold-share: $(FINAL_ODB) | $(LOG_DIR) $(REPORT_DIR)
	HOLD_ODB=$(FINAL_ODB) HOLD_LIST=$(HOLD_LIST) openroad -exit -no_init -no_splash -threads 1 scripts/hold_share.tcl 2>&1 | \
	    tee $(LOG_DIR)/hold_share.log

signal-layers: $(FINAL_ODB) | $(LOG_DIR) $(REPORT_DIR)
	LAYERS_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash -threads 1 scripts/signal_layers.tcl 2>&1 | \
	    tee $(LOG_DIR)/signal_layers.log

# A top layer below the one routed on must fail
signal-layers-low: $(FINAL_ODB) | $(LOG_DIR) $(REPORT_DIR)
	! LAYERS_ODB=$(FINAL_ODB) LAYERS_TOP=Metal4 LAYERS_REPORT=$(REPORT_DIR)/signal_layers_low.txt \
	    openroad -exit -no_init -no_splash -threads 1 scripts/signal_layers.tcl > $(LOG_DIR)/signal_layers_low.log 2>&1

scan-shift: $(FINAL_ODB) $(CHECK_NETLIST)
	$(MAKE) -C sim/scan_shift run NETLIST=$(CHECK_NETLIST) CHAINS=$(SCAN_CHAINS) BUILD=$(SIM_DIR)/scan_shift

# The broken chain must fail
scan-shift-broken: $(FINAL_ODB) $(CHECK_NETLIST)
	! $(MAKE) -C sim/scan_shift broken NETLIST=$(CHECK_NETLIST) CHAINS=$(SCAN_CHAINS) BUILD=$(SIM_DIR)/scan_shift

reset-x:
	$(MAKE) -C sim/reset_x run BUILD=$(SIM_DIR)/reset_x

# Skipping the reset must fail
reset-x-noreset:
	! $(MAKE) -C sim/reset_x noreset BUILD=$(SIM_DIR)/reset_x
