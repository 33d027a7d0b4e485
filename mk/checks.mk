PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: scan-flush-slice scan-flush-top four-state-slice four-state-top

CHECKS_SIM := $(BUILD)/checks_sim
CHECKS_THREADS ?= 2
macro_models := $(foreach model,$(sort $(wildcard $(PROJECT_ROOT)/macros/*.sv)),--model $(model))

# scan shift through every chain of the final netlists
SLICE_NETLIST ?= $(BUILD)/isu_slice/final.v
TOP_NETLIST ?= $(BUILD)/isu_top/final.v
SCAN_TIMEOUT ?= 10800

scan-flush-slice:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_flush.py --top isu_slice \
	  --netlist $(SLICE_NETLIST) $(macro_models) \
	  --threads $(CHECKS_THREADS) --timeout $(SCAN_TIMEOUT) --work $(CHECKS_SIM)/scan_flush_slice

# the top's chains 0 to 4 run through the eight slices, so the slice's netlist
# is read as well
scan-flush-top:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_flush.py --top isu_top \
	  --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) $(macro_models) \
	  --threads $(CHECKS_THREADS) --timeout $(SCAN_TIMEOUT) --work $(CHECKS_SIM)/scan_flush_top

# four-state reset in icarus
# RESET_STAGE picks the netlists: synth, or final once the flow writes them
RESET_STAGE ?= synth
RESET_TIMEOUT ?= 3600

four-state-slice:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/four_state_reset.py --top isu_slice \
	  --netlist $(BUILD)/isu_slice/$(RESET_STAGE).v $(macro_models) \
	  --timeout $(RESET_TIMEOUT) --work $(CHECKS_SIM)/four_state_slice

four-state-top:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/four_state_reset.py --top isu_top \
	  --netlist $(BUILD)/isu_top/$(RESET_STAGE).v --netlist $(BUILD)/isu_slice/$(RESET_STAGE).v $(macro_models) \
	  --timeout $(RESET_TIMEOUT) --work $(CHECKS_SIM)/four_state_top
