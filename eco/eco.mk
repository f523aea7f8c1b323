# ECO views and own checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include flow/settings.mk

# Point the flow's folders at the ECO
# This file holds no stage rule, so a target whose database is missing stops
# with no rule to make it, and nothing run from here can rebuild a stage of
# release 1.0 into the ECO's folder. The override holds against a FLOW_DIR
# on the calling make's command line.
override FLOW_DIR := $(CURDIR)/build/eco
override LOG_DIR := $(FLOW_DIR)/logs
override REPORT_DIR := $(FLOW_DIR)/reports
export FLOW_DIR REPORT_DIR

STAGE_DEPS := flow/config.mk flow/settings.mk flow/load_timing.tcl $(FLOW_SDC)
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

$(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

include flow/views.mk

# Own checks on the ECO's database and netlist
# The ECO changes no cell, so the scan chains and the list of hold buffers
# are release 1.0's.
FINAL_ODB := $(FLOW_DIR)/final.odb
CHECK_NETLIST := $(FLOW_DIR)/final.v
SCAN_CHAINS := $(CURDIR)/build/flow/reports/scan_chains.txt
HOLD_LIST := $(CURDIR)/build/flow/reports/hold_buffers.txt
SIM_DIR := $(FLOW_DIR)/sim

include scripts/own_checks.mk

# Strict antenna deck, once its make file is in the checkout
-include scripts/strict_antenna.mk
