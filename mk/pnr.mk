PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

.PHONY: floorplan-slice place-slice abstract-slice floorplan-top place-top check-floorplan check-floorplan-slice check-floorplan-top

# committed inputs count by content, through their stamps (see the Makefile)
# The technology set-up keeps the date of a file whose content is unchanged,
# so its files count by date.
pnr_common := $(addprefix $(BUILD)/tech/,cells.tcl layers.tcl rc.tcl margins.tcl)
common_scripts := flow/common/libraries.tcl flow/common/scan.tcl

# One openroad session a stage, run from the project root. The log stays
# beside the stage's database and its tail is shown when the stage fails.
define pnr_stage
cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) $(1) \
  openroad -no_init -no_splash -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef

define pnr_image
cd $(PROJECT_ROOT) && DATABASE=$(1) IMAGE=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/image.tcl > $(2:.png=_image.log) 2>&1 \
  || { tail -20 $(2:.png=_image.log); exit 1; }
endef

# slice
slice := $(BUILD)/isu_slice
slice_vars = NETLIST=$(slice)/synth.v SDC=constraints/isu_slice_func.sdc BUILD_DIR=$(slice)

$(slice)/floorplan.odb: $(slice)/synth.v $(call stamp,slice-floorplan,flow/slice/floorplan.tcl flow/slice/pins.tcl $(common_scripts)) $(pnr_common)
	$(call pnr_stage,$(slice_vars),flow/slice/floorplan.tcl,$(slice)/floorplan.log)

$(slice)/pdn.odb: $(slice)/floorplan.odb $(call stamp,slice-pdn,flow/slice/pdn.tcl)
	$(call pnr_stage,$(slice_vars),flow/slice/pdn.tcl,$(slice)/pdn.log)

$(slice)/place.odb: $(slice)/pdn.odb $(call stamp,slice-place,flow/slice/place.tcl flow/slice/pins.tcl constraints/isu_slice_func.sdc)
	$(call pnr_stage,$(slice_vars),flow/slice/place.tcl,$(slice)/place.log)

$(slice)/place.png: $(slice)/place.odb
	$(call pnr_image,$<,$@)

$(slice)/isu_slice.lef: $(slice)/place.odb $(call stamp,slice-abstract,flow/slice/abstract.tcl)
	$(call pnr_stage,$(slice_vars),flow/slice/abstract.tcl,$(slice)/abstract.log)

floorplan-slice: $(slice)/pdn.odb
place-slice: $(slice)/place.odb $(slice)/place.png
abstract-slice: $(slice)/isu_slice.lef

# top
top := $(BUILD)/isu_top
top_vars = NETLIST=$(top)/synth.v SDC=constraints/isu_top_func.sdc BUILD_DIR=$(top) SLICE_DIR=$(slice)

$(top)/floorplan.odb: $(top)/synth.v $(slice)/isu_slice.lef $(call stamp,top-floorplan,flow/top/floorplan.tcl flow/top/pins.tcl $(common_scripts)) $(pnr_common)
	$(call pnr_stage,$(top_vars),flow/top/floorplan.tcl,$(top)/floorplan.log)

$(top)/pdn.odb: $(top)/floorplan.odb $(call stamp,top-pdn,flow/top/pdn.tcl)
	$(call pnr_stage,$(top_vars),flow/top/pdn.tcl,$(top)/pdn.log)

$(top)/place.odb: $(top)/pdn.odb $(call stamp,top-place,flow/top/place.tcl flow/top/edge_blockages.tcl constraints/isu_top_func.sdc)
	$(call pnr_stage,$(top_vars),flow/top/place.tcl,$(top)/place.log)

$(top)/place.png: $(top)/place.odb
	$(call pnr_image,$<,$@)

floorplan-top: $(top)/pdn.odb
place-top: $(top)/place.odb $(top)/place.png

# floorplan and scan targets
check-floorplan-slice: $(slice)/place.odb
	cd $(PROJECT_ROOT) && LEVEL=isu_slice DATABASE=$< \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

check-floorplan-top: $(top)/place.odb
	cd $(PROJECT_ROOT) && LEVEL=isu_top DATABASE=$< \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top
