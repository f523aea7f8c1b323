# Four-state reset simulation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/sim/reset_x
BUILD := $(ROOT)/build/sim/reset_x

RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IO_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run noreset inject clean

# Copy the pad models with pad as an output on the output cells
# The kit declares every pad pin inout, and Icarus will not join an inout to
# the chip's output logic ports.
$(BUILD)/sg13g2_io.v: $(IO_MODELS)
	@mkdir -p $(BUILD)
	@awk '/^module sg13g2_IOPadOut/ { output = 1 } /^endmodule/ { output = 0 } \
	    { if (output && $$1 == "inout" && $$2 == "pad;") print "\toutput pad;"; else print }' $< > $@
	@echo "reset x: $$(grep -c 'output pad;' $@) output pad models copied with pad as an output"

# Build the bench on the RTL
# Icarus reports the kit's timing blocks as unsupported and ignores them, and
# makes some always_comb blocks wake on whole vectors, which costs speed only.
# Those lines are counted, not shown.
# List every clock gate's enable from the RTL
$(BUILD)/clock_gates.svh: $(RTL) $(ROOT)/scripts/clock_gates.py
	@mkdir -p $(BUILD)
	@cd $(ROOT) && python3 scripts/clock_gates.py --csv $(BUILD)/clock_gates.csv --svh $@ --work $(BUILD)/clock_gates

$(BUILD)/reset_x.vvp: $(HERE)/reset_x_tb.sv $(RTL) $(BUILD)/sg13g2_io.v $(BUILD)/clock_gates.svh
	@echo "reset x: compiling $(words $(RTL)) RTL files with Icarus"
	@iverilog -g2012 -DFUNCTIONAL -I $(BUILD) -s reset_x_tb -o $@ $(HERE)/reset_x_tb.sv $(RTL) \
	    $(BUILD)/sg13g2_io.v $(CELL_MODELS) $(SRAM_MODELS) > $(BUILD)/build.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(BUILD)/build.log; echo "RESET X FAIL: the bench does not build"; rm -f $@; exit 1; }
	@grep -v 'sorry: ifnone\|sorry: constant selects in always_' $(BUILD)/build.log || true
	@echo "reset x: $$(grep -c 'sorry: ifnone' $(BUILD)/build.log) timing paths of the kit's cells ignored"
	@echo "reset x: $$(grep -c 'sorry: constant selects' $(BUILD)/build.log) part selects in always_comb blocks read as whole vectors"

# Run a bench variant: $(1) run name, $(2) plusargs
# The RTL's own assertions fail on the unknown state before reset, so only a
# failure after the release of rst_n counts.
define simulate
	@vvp -n $(BUILD)/reset_x.vvp $(2) 2>&1 | tee $(BUILD)/$(1).log \
	    | grep --line-buffered -v -e '\$$finish called' -e '^ERROR: .*/rtl/' -e '^ *Time: .* Scope:' || true
	@before=$$(awk '/rst_n high|never asserted/ { exit } /^ERROR:/ { count++ } END { print count + 0 }' $(BUILD)/$(1).log); \
	after=$$(awk '/rst_n high|never asserted/ { after = 1 } after && /^ERROR:/ { count++ } END { print count + 0 }' $(BUILD)/$(1).log); \
	echo "reset x: RTL assertions failed $$before times before the release of rst_n and $$after times after"; \
	if [ $$after -ne 0 ]; then echo "RESET X FAIL: RTL assertions failed after reset"; exit 1; fi
	@grep -q '^RESET X PASS' $(BUILD)/$(1).log || { grep -q '^RESET X FAIL' $(BUILD)/$(1).log \
	    || echo "RESET X FAIL: the bench stopped without a verdict"; exit 1; }
endef

# Reset for the minimum time, then check every control
run: $(BUILD)/reset_x.vvp
	$(call simulate,run,)

# Never assert rst_n, which must fail
noreset: $(BUILD)/reset_x.vvp
	$(call simulate,noreset,+noreset)

# Force the list swap state unknown after reset, which must fail
inject: $(BUILD)/reset_x.vvp
	$(call simulate,inject,+inject_x)

clean:
	rm -rf $(BUILD)
