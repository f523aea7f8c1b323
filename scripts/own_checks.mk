# Own checks of a finished database

OWN_CHECKS := clock-report hold-share signal-layers signal-layers-low route-check route-check-wide scan-shift scan-shift-broken \
              reset-x reset-x-noreset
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

# Run a router pass on the database in a session of its own
route-check: $(FINAL_ODB) | $(LOG_DIR) $(REPORT_DIR)
	ROUTE_CHECK_ODB=$(FINAL_ODB) ROUTE_CHECK_REPORT=$(REPORT_DIR)/route_check.rpt $(OPENROAD) flow/route_check.tcl 2>&1 | \
	    tee $(LOG_DIR)/route_check.log

# Clock wires held to 0.6 um must fail
route-check-wide: $(FINAL_ODB) | $(LOG_DIR) $(REPORT_DIR)
	! ROUTE_CHECK_ODB=$(FINAL_ODB) ROUTE_CHECK_SPACING=0.6 ROUTE_CHECK_REPORT=$(REPORT_DIR)/route_check_wide.rpt \
	    $(OPENROAD) flow/route_check.tcl > $(LOG_DIR)/route_check_wide.log 2>&1
	grep "ROUTER CHECK FAIL" $(LOG_DIR)/route_check_wide.log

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
