# Scan shift simulation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(ROOT)/sim/scan_shift
BUILD := $(ROOT)/build/sim/scan_shift

# Inputs, relative to the project root unless absolute
NETLIST ?= build/flow/final.v
CHAINS ?= build/flow/reports/scan_chains.txt
FULL ?= 0
netlist := $(if $(filter /%,$(NETLIST)),$(NETLIST),$(ROOT)/$(NETLIST))
chains := $(if $(filter /%,$(CHAINS)),$(CHAINS),$(ROOT)/$(CHAINS))

# Cell models
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UDP_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
IO_MODELS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_io.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_MODELS := $(HERE)/cells_seq.v $(HERE)/bond_pad.v
MODELS := $(OWN_MODELS) $(BUILD)/cells.v $(UDP_MODELS) $(IO_MODELS) $(SRAM_MODELS)

TIMEFORMAT := %R
export TIMEFORMAT

.PHONY: run broken clean

# Build and run the bench on netlist $(1) under the run name $(2)
# The bench keeps only the cells that reach a scan, clock or reset pin, which
# runs about four times faster. The functional logic only reaches the D pins,
# which the scan enable shuts out. FULL=1 simulates every cell.
define simulate
	@echo "scan shift: netlist $(1)"
	@echo "scan shift: chains $(chains)"
	@for input in $(1) $(chains) $(CELL_MODELS) $(IO_MODELS); do \
	    if [ ! -f $$input ]; then echo "SCAN FAIL: $$input is missing"; exit 1; fi; \
	done
	@mkdir -p $(BUILD)
	@python3 $(HERE)/make_cells.py $(CELL_MODELS) $(HERE)/cells_seq.v $(BUILD)/cells.v \
	    || { echo "SCAN FAIL: no cell models"; exit 1; }
	@if [ "$(FULL)" = 1 ]; then \
	    echo $(1) > $(BUILD)/$(2).netlist; \
	else \
	    python3 $(HERE)/shift_cone.py $(1) $(BUILD)/$(2)_cone.v $(MODELS) \
	        || { echo "SCAN FAIL: no shift cone"; exit 1; }; \
	    echo $(BUILD)/$(2)_cone.v > $(BUILD)/$(2).netlist; \
	fi
	@echo "scan shift: compiling with Icarus"
	@seconds=$$( { time iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(BUILD)/$(2).vvp \
	    $(HERE)/scan_shift_tb.v $(MODELS) $$(cat $(BUILD)/$(2).netlist) \
	    > $(BUILD)/$(2)_build.log 2>&1; } 2>&1 ) \
	    || { cat $(BUILD)/$(2)_build.log; echo "SCAN FAIL: the bench does not build"; exit 1; }; \
	    echo "scan shift: build took $$seconds s"
	@flops=$$(awk '$$1 == "chain" { count[$$2] = $$3 } \
	    END { printf "%s,%s,%s,%s", count[0], count[1], count[2], count[3] }' $(chains)); \
	latches=$$(awk '$$1 == "chain" { count[$$2] = $$4 } \
	    END { printf "%s,%s,%s,%s", count[0], count[1], count[2], count[3] }' $(chains)); \
	start=$$(date +%s.%N); \
	vvp -n $(BUILD)/$(2).vvp +flops=$$flops +latches=$$latches 2>&1 \
	    | grep --line-buffered -v '\$$finish called' | tee $(BUILD)/$(2).log || true; \
	echo "scan shift: run took $$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }') s"; \
	grep -q '^SCAN PASS' $(BUILD)/$(2).log || { grep -q '^SCAN FAIL' $(BUILD)/$(2).log \
	    || echo "SCAN FAIL: the bench stopped without a verdict"; exit 1; }
endef

# Shift through the netlist's own chains
run:
	$(call simulate,$(netlist),run)

# Shift through a copy with one flop cut out of chain 1, which must fail
broken:
	@mkdir -p $(BUILD)
	@for input in $(netlist) $(chains); do \
	    if [ ! -f $$input ]; then echo "SCAN FAIL: $$input is missing"; exit 1; fi; \
	done
	@python3 $(HERE)/break_chain.py $(netlist) $(chains) $(BUILD)/broken.v \
	    || { echo "SCAN FAIL: no broken netlist"; exit 1; }
	$(call simulate,$(BUILD)/broken.v,broken)

clean:
	rm -rf $(BUILD)
