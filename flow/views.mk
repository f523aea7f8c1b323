# Hand-off views

VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_ODB := $(FLOW_DIR)/final.odb
export VIEW_CORNERS := slow typical fast

# Typical libraries
# They are set here rather than in flow/config.mk, which every stage depends on.
export TYPICAL_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(KIT_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                           $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
VIEW_MODES := func shift
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEW_FILES := $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME).pg.v $(DESIGN_NAME).pads.txt \
              $(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).spef $(DESIGN_NAME)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(DESIGN_NAME).$(mode).sdc) \
              $(DESIGN_NAME).clock_report.txt

$(VIEWS_DIR):
	mkdir -p $@

# Copy the GDS
# The final GDS already has its seal ring, its fill and the top cell
# jialing_chip, and sign-off reads it in place.
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FLOW_DIR)/final.gds | $(VIEWS_DIR)
	cp $< $@

# Write the abstract and both netlists
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).pg.v &: \
        $(VIEWS_ODB) flow/views_abstract.tcl | $(LOG_DIR)
	$(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log

# Extract once and scale to each corner
$(VIEW_SPEF) &: $(VIEWS_ODB) flow/views_spef.tcl flow/views_spef_corners.tcl flow/spef_scale.tcl flow/settings.mk \
        | $(VIEWS_DIR) $(LOG_DIR)
	VIEWS_SPEF=$(FLOW_DIR)/final.spef $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(LOG_DIR)/views_spef.log
	tclsh flow/views_spef_corners.tcl $(FLOW_DIR)/final.spef $(VIEWS_DIR) 2>&1 | tee -a $(LOG_DIR)/views_spef.log

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef flow/views_timing.tcl $(STAGE_DEPS) \
        constraints/$(DESIGN_NAME).func.sdc | $(LOG_DIR)
	VIEWS_CORNER=$* $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(LOG_DIR)/views_timing_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).%.sdc: $(VIEWS_ODB) constraints/$(DESIGN_NAME).%.sdc flow/views_sdc.tcl | $(LOG_DIR)
	VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOG_DIR)/views_sdc_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).pads.txt: $(VIEWS_ODB) scripts/pad_list.tcl | $(LOG_DIR)
	$(OPENROAD) scripts/pad_list.tcl 2>&1 | tee $(LOG_DIR)/pad_list.log

# Write the clock report on the corner parasitics
# A failing report is handed off all the same, so it is kept and dated back
# to 1970: the next make runs the report again and fails again.
.PRECIOUS: $(VIEWS_DIR)/$(DESIGN_NAME).clock_report.txt
$(VIEWS_DIR)/$(DESIGN_NAME).clock_report.txt: $(VIEWS_ODB) $(VIEW_SPEF) scripts/clock_report.tcl scripts/clock_arrivals.tcl flow/sram_sampling.tcl \
        $(STAGE_DEPS) $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN_NAME).$(mode).sdc) | $(LOG_DIR)
	CLOCK_ODB=$(VIEWS_ODB) CLOCK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_%c.spef CLOCK_PARTS=$(REPORT_DIR)/views_clock_parts \
	    CLOCK_REPORT=$@ CLOCK_SINKS=$(VIEWS_DIR)/$(DESIGN_NAME).clock_sinks.tsv CLOCK_ARRIVALS=$(VIEWS_DIR)/$(DESIGN_NAME).clock_arrivals.tsv \
	    openroad -exit -no_init -no_splash -threads 1 scripts/clock_report.tcl 2>&1 | \
	    tee $(LOG_DIR)/views_clock_report.log || { touch -d @0 $@; exit 1; }

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# Read every view back in the tools that read it
# Nothing is built first, so that a missing view fails the readback.
views-readback: | $(LOG_DIR)
	VIEWS_DIR=$(VIEWS_DIR) tclsh scripts/views_readback.tcl 2>&1 | tee $(LOG_DIR)/views_readback.log

# A truncated abstract must fail the readback
# The bad folder links every other view, so only the abstract is wrong.
TRUNCATED_DIR := $(FLOW_DIR)/views_truncated

views-readback-truncated: | $(LOG_DIR)
	rm -rf $(TRUNCATED_DIR)
	mkdir -p $(TRUNCATED_DIR)
	ln -s $(VIEWS_DIR)/* $(TRUNCATED_DIR)/
	rm $(TRUNCATED_DIR)/$(DESIGN_NAME).lef
	head -c 4000 $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(TRUNCATED_DIR)/$(DESIGN_NAME).lef
	! VIEWS_DIR=$(TRUNCATED_DIR) READBACK_DIR=$(REPORT_DIR)/views_readback_truncated \
	    tclsh scripts/views_readback.tcl > $(LOG_DIR)/views_readback_truncated.log 2>&1
	grep "readback: FAIL library failed" $(LOG_DIR)/views_readback_truncated.log

.PHONY: views views-readback views-readback-truncated
