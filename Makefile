# Jialing-DFE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include flow/settings.mk

# Hand absolute paths to the synthesis flow, which runs in a folder of its own
override VERILOG_FILES := $(abspath $(VERILOG_FILES))
override FLOW_SDC := $(abspath $(FLOW_SDC))

export FLOW_DIR := $(CURDIR)/build/flow
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
STAMP_DIR := $(FLOW_DIR)/stamps
export REPORT_DIR

ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS := $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
        VERILOG_FILES="$(VERILOG_FILES)" FLOW_SDC=$(FLOW_SDC)
OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)

LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/jialing_chip.sv)
SIGNOFF_CONFIG := signoff/jialing_chip.toml
PLACED_ODB := $(FLOW_DIR)/6_2_place.odb
CHECK_ODB ?= $(PLACED_ODB)
LIMITS := signoff/jialing_chip.limits.toml

STAGE_DEPS := flow/config.mk flow/settings.mk flow/load_timing.tcl $(FLOW_SDC)

.PHONY: all openroad synth synth-report floorplan pads macros pdn global_place place scan cts groute route eco final layout-image \
        ci-flow check-floorplan bench early ci clean-flow

all: place

$(FLOW_DIR) $(LOG_DIR) $(REPORT_DIR) $(ORFS_WORK) $(STAMP_DIR):
	mkdir -p $@

# Stage stamps
# Every database depends on a stamp that holds a hash of the files its stage
# reads, the flow settings and the stamp of the stage before. A stamp is
# rewritten only when that hash changes, so a stage is redone on a change of
# content or settings and never on file dates alone. Paths inside the checkout
# are hashed relative to it. The Makefile itself is not hashed: after a change
# of a recipe, delete the stamps of the stages that it concerns.
# The hashes are taken when make reads this file, and only a stamp that is
# missing or holds another hash depends on FORCE. A dry run (make -n) then
# lists exactly the stages that would run, and writes no stamp.
SYNTH_VARIABLES := $(filter-out PROJECT_DIR,$(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/config.mk))
STAGE_VARIABLES := $(SYNTH_VARIABLES) $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk)

# Hash the variables, the stamp before and the files, in that order
# $(call stamp_hash,FILES,VARIABLES,STAMP BEFORE)
stamp_hash = $(shell { printf '%s\n' $(foreach variable,$(2),'$(variable)=$(subst $(CURDIR)/,,$($(variable)))'); \
                       $(if $(3),printf '%s\n' $(STAMP_HASH_$(3)) | sha256sum | sed 's|-$$|$(subst $(CURDIR)/,,$(STAMP_DIR))/$(3).sha|';) \
                       sha256sum $(1) | sed 's| $(CURDIR)/| |'; } | sha256sum | cut -c1-64)

# $(call stamp,NAME,FILES,VARIABLES,STAMP BEFORE)
define stamp
STAMP_HASH_$(1) := $$(call stamp_hash,$(2),$(3),$(4))
$$(STAMP_DIR)/$(1).sha: $$(if $$(filter $$(STAMP_HASH_$(1)),$$(file <$$(STAMP_DIR)/$(1).sha)),,FORCE) | $$(STAMP_DIR)
	@echo $$(STAMP_HASH_$(1)) > $$@; echo "Stamp $$(@F) changed"
endef

FORCE:

# Synthesis
synth: $(FLOW_DIR)/1_synth.odb

$(eval $(call stamp,synth,$(VERILOG_FILES) $(FLOW_SDC) flow/config.mk scripts/synth_cells.tcl,$(SYNTH_VARIABLES)))

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so a
# parallel make may start that synthesis twice at once in one folder; under
# make -j4 the two runs clashed on mem.json and synthesis failed. ORFS's
# synthesis therefore runs with one job.
$(FLOW_DIR)/1_synth.odb: $(STAMP_DIR)/synth.sha | $(ORFS_WORK) $(REPORT_DIR)
	$(ORFS) clean_synth
	$(ORFS) -j1 synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORT_DIR)/synth_stat.txt
	tclsh scripts/synth_cells.tcl $(REPORT_DIR)/synth_stat.txt $(REPORT_DIR)/synth_cells.rst $(LANES)
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Record the cell count of the current synthesis
synth-report: $(FLOW_DIR)/1_synth.odb
	cp $(REPORT_DIR)/synth_cells.rst runs/synth_cells.rst

# Layout stages, each restartable from its own database
# Files that a stage script sources or runs, besides STAGE_DEPS
STAGE_READS_pdn := flow/checks.tcl
STAGE_READS_place := flow/checks.tcl
STAGE_READS_scan := flow/checks.tcl
STAGE_READS_cts := flow/checks.tcl
STAGE_READS_groute := flow/checks.tcl flow/gate_areas.py
STAGE_READS_route := flow/checks.tcl
STAGE_READS_eco := flow/checks.tcl flow/spef_scale.tcl flow/views_spef.tcl flow/clock_balance.tcl flow/sram_sampling.tcl \
                   flow/clock_slew.tcl flow/views.mk constraints/jialing_chip.func.sdc constraints/jialing_chip.shift.sdc
STAGE_READS_final := flow/checks.tcl flow/route_check.tcl flow/final_antennas.tcl

# The database before is an order-only prerequisite: its content reaches
# this stage through the stamp before, never through its date.
define stage
$(call stamp,$(1),flow/$(1).tcl $(STAGE_DEPS) $(STAGE_READS_$(1)),$(STAGE_VARIABLES),$(3))

$(FLOW_DIR)/$(2).odb: $(STAMP_DIR)/$(1).sha | $(FLOW_DIR)/$(4).odb $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(2).log
endef

$(eval $(call stage,floorplan,2_floorplan,synth,1_synth))
$(eval $(call stage,pads,3_pads,floorplan,2_floorplan))
$(eval $(call stage,macros,4_macros,pads,3_pads))
$(eval $(call stage,pdn,5_pdn,macros,4_macros))
$(eval $(call stage,global_place,6_1_global_place,pdn,5_pdn))
$(eval $(call stage,place,6_2_place,global_place,6_1_global_place))
$(eval $(call stage,scan,7_scan,place,6_2_place))
$(eval $(call stage,cts,8_cts,scan,7_scan))
$(eval $(call stage,groute,9_groute,cts,8_cts))
$(eval $(call stage,route,10_route,groute,9_groute))
$(eval $(call stage,eco,11_eco,route,10_route))
$(eval $(call stage,final,final,eco,11_eco))

STAGE_ODBS := 2_floorplan 3_pads 4_macros 5_pdn 6_1_global_place 6_2_place 7_scan 8_cts 9_groute 10_route 11_eco final
STAGES := floorplan pads macros pdn global_place place scan cts groute route eco final

# Fail on a project file that a stage script sources or runs but its stamp misses
check-stamp-inputs:
	tclsh scripts/check_stamp_inputs.tcl $(foreach stage,$(STAGES),$(stage) "flow/$(stage).tcl $(STAGE_DEPS) $(STAGE_READS_$(stage))")

# Take over a build folder of the old date rule
# Writes the stamps of the current files for every stage whose output exists
# and dates each stamp like that output, without running a stage. Use it only
# on a build folder that was made from exactly the flow files of this
# checkout, because it marks every existing database as current.
ADOPTED := $(foreach stage,synth:1_synth.odb $(join $(addsuffix :,$(STAGES)),$(addsuffix .odb,$(STAGE_ODBS))) gds_merge:gds/merged.gds gds_fill:final.gds,\
             $(if $(wildcard $(FLOW_DIR)/$(lastword $(subst :, ,$(stage)))),$(stage)))

adopt-stamps: $(foreach stage,$(ADOPTED),$(STAMP_DIR)/$(firstword $(subst :, ,$(stage))).sha)
	@$(foreach stage,$(ADOPTED),touch -r $(FLOW_DIR)/$(lastword $(subst :, ,$(stage))) $(STAMP_DIR)/$(firstword $(subst :, ,$(stage))).sha; \
	    echo "Adopted $(lastword $(subst :, ,$(stage)))";) true

# Test the stamps with stub tools
check-stamps:
	bash scripts/check_stamps.sh

.PHONY: check-stamp-inputs adopt-stamps check-stamps

# Draw the placed layout
$(REPORT_DIR)/layout_place.png: $(FLOW_DIR)/6_2_place.odb flow/layout_image.py
	IMAGE_OUTLINES=$(REPORT_DIR)/6_2_place_outlines.txt IMAGE_PNG=$@ klayout -zz -r flow/layout_image.py

floorplan: $(FLOW_DIR)/2_floorplan.odb
pads: $(FLOW_DIR)/3_pads.odb
macros: $(FLOW_DIR)/4_macros.odb
pdn: $(FLOW_DIR)/5_pdn.odb
global_place: $(FLOW_DIR)/6_1_global_place.odb
place: $(FLOW_DIR)/6_2_place.odb $(REPORT_DIR)/layout_place.png
scan: $(FLOW_DIR)/7_scan.odb
cts: $(FLOW_DIR)/8_cts.odb
groute: $(FLOW_DIR)/9_groute.odb
route: $(FLOW_DIR)/10_route.odb
eco: $(FLOW_DIR)/11_eco.odb
final: $(FLOW_DIR)/final.odb

# Copy the placed picture into the documents
layout-image: $(REPORT_DIR)/layout_place.png
	mkdir -p doc/images
	cp $(REPORT_DIR)/layout_place.png doc/images/layout_place.png

# Draw the finished chip from its GDS and copy it into the documents
$(REPORT_DIR)/chip.png: $(FLOW_DIR)/final.gds flow/chip_image.py | $(REPORT_DIR)
	IMAGE_GDS=$(FLOW_DIR)/final.gds IMAGE_PNG=$@ IMAGE_LAYERS=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    klayout -zz -r flow/chip_image.py

chip-image: $(REPORT_DIR)/chip.png
	mkdir -p doc/images
	cp $(REPORT_DIR)/chip.png doc/images/chip.png

.PHONY: chip-image

# Checks
ci-flow: global_place

check-floorplan: $(CHECK_ODB) $(FLOW_DIR)/2_floorplan.odb | $(LOG_DIR)
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(FLOW_DIR)/2_floorplan.odb CHECK_LIMITS=$(LIMITS) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Judge the placed database once its scan chains are stitched, since the
# functional constraints bound the paths from the scan inputs
SCAN_ODB := $(FLOW_DIR)/7_scan.odb

early: $(SCAN_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(SCAN_ODB) --out build/signoff/early

# Hand-off views
GDS_DIR := $(FLOW_DIR)/gds

$(eval $(call stamp,gds_merge,flow/gds.py flow/config.mk,,final))

$(GDS_DIR)/merged.gds: $(STAMP_DIR)/gds_merge.sha | $(FLOW_DIR)/final.odb $(LOG_DIR)
	klayout -zz -r flow/gds.py 2>&1 | tee $(LOG_DIR)/gds_merge.log

$(eval $(call stamp,gds_fill,flow/fill.py,,gds_merge))

$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds_fill.sha | $(GDS_DIR)/merged.gds $(LOG_DIR) $(REPORT_DIR)
	klayout -zz -r flow/fill.py 2>&1 | tee $(LOG_DIR)/gds_fill.log

$(REPORT_DIR)/density.rpt: $(FLOW_DIR)/final.gds flow/gds_density.py | $(LOG_DIR)
	klayout -zz -r flow/gds_density.py 2>&1 | tee $(LOG_DIR)/gds_density.log

include flow/views.mk

gds: $(FLOW_DIR)/final.gds
gds-density: $(REPORT_DIR)/density.rpt

.PHONY: gds gds-density views

# Own checks of the finished chip
CHECK_STAGE ?= final
FINAL_ODB := $(FLOW_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST := $(FLOW_DIR)/$(CHECK_STAGE).v

# Write a netlist for a stage that has none
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;
$(FLOW_DIR)/8_cts.v $(FLOW_DIR)/9_groute.v $(FLOW_DIR)/10_route.v $(FLOW_DIR)/11_eco.v: $(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb
	NETLIST_ODB=$< NETLIST_V=$@ $(OPENROAD) flow/write_netlist.tcl

SCAN_CHAINS := $(REPORT_DIR)/scan_chains.txt
HOLD_LIST := $(REPORT_DIR)/hold_buffers.txt
SIM_DIR := $(CURDIR)/build/sim

include scripts/own_checks.mk

# Build everything from the RTL to GDS and judge it
# The decks read the GDS while the other checks read the database, so the
# parts run side by side under make -j. Each has its own folder, since a run
# empties its folder first. The parts run under make -k whatever make signoff
# was given, so a failing part stops none of the others, and make signoff
# fails at the end if any part failed. Every verdict stays in the log.
SIGNOFF_DECKS := drc lvs
SIGNOFF_GROUPS := lock design bench coverage mutants gatesim size equiv rtl structure crossings frozen \
                  placement macros grid routing antenna power ir corners parasitics slack clocks electrical \
                  sdc constrained exceptions rebuilt levels goals faults record
empty :=
space := $(empty) $(empty)
comma := ,
SIGNOFF_DECK_CORES ?= 6
SIGNOFF_PARTS := signoff-checks $(addprefix signoff-,$(SIGNOFF_DECKS)) signoff-own signoff-views gds-density \
                 signoff-antenna signoff-antenna-cases

signoff:
	$(MAKE) --no-print-directory -k $(SIGNOFF_PARTS)

signoff-checks: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) --only $(subst $(space),$(comma),$(strip $(SIGNOFF_GROUPS))) --record --out build/signoff/full

$(addprefix signoff-,$(SIGNOFF_DECKS)): signoff-%: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only $* -j $(SIGNOFF_DECK_CORES) --out build/signoff/$*

signoff-own: $(FLOW_DIR)/final.odb
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# Build the views and read them back
# A failing clock report stops the views, so the readback runs all the same
# and the part fails after it.
signoff-views: $(FLOW_DIR)/final.gds
	status=0; \
	$(MAKE) --no-print-directory -k views || status=1; \
	$(MAKE) --no-print-directory -k views-readback views-readback-truncated || status=1; \
	exit $$status

# Run the strict antenna deck on the final GDS
# Its generated cases hold a layout over the limit, which must fail. Both
# parts fail while the deck's make file is missing.
STRICT_ANTENNA_MAKE := scripts/strict_antenna.mk
-include $(STRICT_ANTENNA_MAKE)

signoff-antenna: $(FLOW_DIR)/final.gds
	@test -f $(STRICT_ANTENNA_MAKE) || { echo "strict antenna: FAIL, $(STRICT_ANTENNA_MAKE) is missing"; exit 1; }
	$(MAKE) --no-print-directory strict-antenna STRICT_GDS=$(FLOW_DIR)/final.gds

signoff-antenna-cases:
	@test -f $(STRICT_ANTENNA_MAKE) || { echo "strict antenna: FAIL, $(STRICT_ANTENNA_MAKE) is missing"; exit 1; }
	$(MAKE) --no-print-directory strict-antenna-cases

.PHONY: signoff $(SIGNOFF_PARTS)

# Run every CI step, whatever the one before gave, and count them
CI_STEPS := bench ci-flow check-floorplan early reset-x reset-x-noreset check-stamps

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: make $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: make $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Print the measured effects of the algorithm's limitations
# The cases report figures and are no pass or fail test of the design. The
# target fails only when the model no longer reproduces the case files.
model-limits:
	python3 model/jialing_model.py tests/cases/doppler8 --errors
	python3 model/jialing_model.py tests/cases/handover --errors --swaps
	python3 model/jialing_model.py tests/cases/drift_drop --errors --path 0 --symbol 708 --symbol 916

.PHONY: model-limits

# Run a script of your own in the flow's settings
openroad:
	$(OPENROAD) $(SCRIPT)

clean-flow:
	rm -rf $(FLOW_DIR)
