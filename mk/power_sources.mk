PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT_ROOT)/build

.PHONY: power-sources

# supply feed points for sign-off
# Both come from the top's grid: the slice's are the top's M6 to M7 vias over
# u_slice0, and the top's are the bump sites on its M9 straps. Each level's
# [[rebuilt]] entry holds signoff/NAME.sources.toml to the file made here.
power_sources := $(BUILD)/power_sources

$(power_sources)/%.toml: $(BUILD)/isu_top/pdn.odb $(PROJECT_ROOT)/scripts/power_sources.tcl
	mkdir -p $(power_sources)
	cd $(PROJECT_ROOT) && LEVEL=$* DATABASE=$< OUTPUT=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl > $(power_sources)/$*.log 2>&1 \
	  || { tail -5 $(power_sources)/$*.log; exit 1; }

power-sources: $(power_sources)/isu_slice.toml $(power_sources)/isu_top.toml
signoff-slice: $(power_sources)/isu_slice.toml
signoff-top: $(power_sources)/isu_top.toml
