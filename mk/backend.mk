PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
BACKEND_THREADS ?= 6
TOP_BACKEND_THREADS ?= 8

.PHONY: cts-slice route-slice gds-slice views-slice signoff-slice cts-top route-top gds-top signoff-top

# One openroad session a stage, each saving its database and log under the
# slice's build folder, so a changed script restarts the flow at its stage.
define backend_stage
cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(BACKEND_THREADS) $(1) \
  openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef

define top_backend_stage
cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(TOP_BACKEND_THREADS) $(1) \
  openroad -no_init -no_splash -threads $(TOP_BACKEND_THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef

# slice from placement on
backend := $(BUILD)/isu_slice
backend_vars = SDC=constraints/isu_slice_func.sdc BUILD_DIR=$(backend)
backend_common := flow/slice/corners.tcl constraints/isu_slice_func.sdc

$(backend)/cts.odb: $(backend)/place.odb $(call stamp,slice-cts,flow/slice/cts.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/cts.tcl,$(backend)/cts.log)

$(backend)/global_route.odb: $(backend)/cts.odb $(call stamp,slice-route,flow/slice/route.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/route.tcl,$(backend)/route.log)

$(backend)/route.odb: $(backend)/global_route.odb $(call stamp,slice-detail,flow/slice/detail.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/detail.tcl,$(backend)/detail.log)

$(backend)/eco.odb: $(backend)/route.odb $(call stamp,slice-eco,flow/slice/eco.tcl flow/common/eco.tcl flow/common/eco_procs.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/eco.tcl,$(backend)/eco.log)

$(backend)/fix_vt.odb: $(backend)/eco.odb $(call stamp,slice-fix,flow/slice/fix.tcl flow/common/fix.tcl flow/common/fix_procs.tcl flow/common/port_registers.tcl flow/common/eco_procs.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/fix.tcl,$(backend)/fix.log)

$(backend)/fix.odb: $(backend)/fix_vt.odb $(call stamp,slice-fix-route,flow/slice/fix_route.tcl flow/common/fix_route.tcl flow/common/fix_procs.tcl flow/common/eco_procs.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/fix_route.tcl,$(backend)/fix_route.log)

$(backend)/final.odb: $(backend)/fix.odb $(call stamp,slice-finish,flow/slice/finish.tcl flow/common/finish.tcl $(backend_common))
	$(call backend_stage,$(backend_vars),flow/slice/finish.tcl,$(backend)/finish.log)

$(backend)/final.gds: $(backend)/final.odb

# view constraints
# write_timing_model counts a port's driving cell into every arc, which the
# level above then counts again, so the views, the flow's and the hand-off's,
# read the functional SDC without set_driving_cell. A command continued onto
# a second line would leave its tail behind, so it stops the copy.
view_sdc := $(BUILD)/view_sdc
# The copy follows the content of the functional SDC through a stamp, as
# the stages do, so that a new checkout does not build the views again.
.SECONDEXPANSION:
$(view_sdc)/%_view.sdc: $$(call stamp,view-sdc-$$*,constraints/$$*_func.sdc)
	mkdir -p $(@D)
	if grep -n 'set_driving_cell.*\\$$' $(PROJECT_ROOT)/constraints/$*_func.sdc; then echo "views: constraints/$*_func.sdc continues a set_driving_cell command"; exit 1; fi
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(PROJECT_ROOT)/constraints/$*_func.sdc > $@
	if grep -n 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; rm -f $@; exit 1; fi

# views, one session a corner
# The slow session also writes the abstract and the extracted parasitics.
# The top's finish and sign-off read these; the top's tree and route read
# the views of the global route below, which keep the driving cells.
views := $(backend)/views
$(views)/isu_slice_slow.lib: $(backend)/final.odb $(view_sdc)/isu_slice_view.sdc $(call stamp,slice-views,flow/slice/views.tcl flow/slice/view_models.tcl $(backend_common) constraints/isu_slice_shift.sdc)
	mkdir -p $(views)
	$(call backend_stage,$(backend_vars) SDC=$(view_sdc)/isu_slice_view.sdc VIEW_STAGE=final VIEWS_DIR=$(views) CORNER=slow,flow/slice/views.tcl,$(views)/slow.log)

$(views)/isu_slice_%.lib: $(views)/isu_slice_slow.lib
	$(call backend_stage,$(backend_vars) SDC=$(view_sdc)/isu_slice_view.sdc VIEW_STAGE=final VIEWS_DIR=$(views) CORNER=$*,flow/slice/views.tcl,$(views)/$*.log)

# views of the first fix stage's database for the top's ECO and first fix
# stages
# That stage changes threshold voltages only, and the second routes the
# slice again, so the top need not wait for it until its own second fix
# stage, which times the top on the finished slice's views, as do its
# finish and sign-off.
vt_views := $(backend)/vt_views
$(vt_views)/isu_slice_slow.lib: $(backend)/fix_vt.odb $(view_sdc)/isu_slice_view.sdc $(call stamp,slice-views,flow/slice/views.tcl flow/slice/view_models.tcl $(backend_common) constraints/isu_slice_shift.sdc)
	mkdir -p $(vt_views)
	$(call backend_stage,$(backend_vars) SDC=$(view_sdc)/isu_slice_view.sdc VIEW_STAGE=fix_vt VIEWS_DIR=$(vt_views) CORNER=slow,flow/slice/views.tcl,$(vt_views)/slow.log)

$(vt_views)/isu_slice_%.lib: $(vt_views)/isu_slice_slow.lib
	$(call backend_stage,$(backend_vars) SDC=$(view_sdc)/isu_slice_view.sdc VIEW_STAGE=fix_vt VIEWS_DIR=$(vt_views) CORNER=$*,flow/slice/views.tcl,$(vt_views)/$*.log)

# views of the global-route database for the top's tree and route
route_views := $(backend)/route_views
$(route_views)/isu_slice_%.lib: $(backend)/global_route.odb $(call stamp,slice-views,flow/slice/views.tcl flow/slice/view_models.tcl $(backend_common) constraints/isu_slice_shift.sdc)
	mkdir -p $(route_views)
	$(call backend_stage,$(backend_vars) VIEW_STAGE=global_route VIEWS_DIR=$(route_views) CORNER=$*,flow/slice/views.tcl,$(route_views)/$*.log)

$(backend)/%.png: $(backend)/%.odb
	cd $(PROJECT_ROOT) && DATABASE=$< IMAGE=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(@:.png=_image.log) 2>&1 \
	  || { tail -20 $(@:.png=_image.log); exit 1; }

cts-slice: $(backend)/cts.odb $(backend)/cts.png
route-slice: $(backend)/route.odb $(backend)/route.png
gds-slice: $(backend)/final.gds $(backend)/final.png
views-slice: $(addprefix $(views)/isu_slice_,slow.lib typical.lib fast.lib)

# sign-off times the memories through the set-up's macro views
signoff-slice: tech $(backend)/final.gds $(backend)/final.odb
	signoff run signoff/isu_slice.toml -j $(BACKEND_THREADS) --out build/signoff/isu_slice

# top from placement on
# The tree and the route time the slices through the views of their global
# route, and the finish through those of the finished slice.
top_backend := $(BUILD)/isu_top
top_backend_vars = SDC=constraints/isu_top_func.sdc BUILD_DIR=$(top_backend)
top_backend_common := flow/top/corners.tcl flow/slice/corners.tcl constraints/isu_top_func.sdc
slice_views := $(addprefix $(views)/isu_slice_,slow.lib typical.lib fast.lib)
slice_route_views := $(addprefix $(route_views)/isu_slice_,slow.lib typical.lib fast.lib)
slice_vt_views := $(addprefix $(vt_views)/isu_slice_,slow.lib typical.lib fast.lib)

$(top_backend)/cts.odb: $(top_backend)/place.odb $(slice_route_views) $(call stamp,top-cts,flow/top/cts.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(route_views),flow/top/cts.tcl,$(top_backend)/cts.log)

$(top_backend)/global_route.odb: $(top_backend)/cts.odb $(call stamp,top-route,flow/top/route.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(route_views),flow/top/route.tcl,$(top_backend)/route.log)

$(top_backend)/route.odb: $(top_backend)/global_route.odb $(call stamp,top-detail,flow/top/detail.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(route_views),flow/top/detail.tcl,$(top_backend)/detail.log)

$(top_backend)/eco.odb: $(top_backend)/route.odb $(slice_vt_views) $(call stamp,top-eco,flow/top/eco.tcl flow/top/clock_changes.tcl flow/top/rebalance.tcl flow/top/clock_branches.tcl flow/common/port_registers.tcl flow/common/eco.tcl flow/common/eco_procs.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(vt_views),flow/top/eco.tcl,$(top_backend)/eco.log)

$(top_backend)/fix_vt.odb: $(top_backend)/eco.odb $(slice_vt_views) $(call stamp,top-fix,flow/top/fix.tcl flow/common/fix.tcl flow/common/fix_procs.tcl flow/common/port_registers.tcl flow/common/eco_procs.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(vt_views),flow/top/fix.tcl,$(top_backend)/fix.log)

$(top_backend)/fix.odb: $(top_backend)/fix_vt.odb $(slice_views) $(call stamp,top-fix-route,flow/top/fix_route.tcl flow/common/fix_route.tcl flow/common/fix_procs.tcl flow/common/eco_procs.tcl $(top_backend_common))
	rm -f $(top_backend)/fix_drc.rpt $(top_backend)/fix_full_drc.rpt
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(views),flow/top/fix_route.tcl,$(top_backend)/fix_route.log)

# mend stage: the router violations that the last detailed route left,
# routed again with the router kept off their places and the edges where
# they stood. Two attempts on top-eco-6 did not clear them (top-mend-1,
# top-mend-2), so the finish reads fix.odb and this target is built only
# by name. The fix stage's reports, where it routed, come before the ECO
# stage's.
$(top_backend)/mend.odb: $(top_backend)/fix.odb $(slice_views) $(call stamp,top-mend,flow/top/mend_route.tcl flow/common/mend_route.tcl flow/common/eco_procs.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars) SLICE_VIEWS=$(views) \
	  ROUTE_DRC="$(top_backend)/fix_full_drc.rpt $(top_backend)/fix_drc.rpt $(top_backend)/eco_drc.rpt",flow/top/mend_route.tcl,$(top_backend)/mend_route.log)

$(top_backend)/final.odb: $(top_backend)/fix.odb $(backend)/final.gds $(slice_views) $(call stamp,top-finish,flow/top/finish.tcl flow/top/power_vias.tcl flow/common/finish.tcl $(top_backend_common))
	$(call top_backend_stage,$(top_backend_vars),flow/top/finish.tcl,$(top_backend)/finish.log)

$(top_backend)/final.gds: $(top_backend)/final.odb

$(top_backend)/%.png: $(top_backend)/%.odb
	cd $(PROJECT_ROOT) && DATABASE=$< IMAGE=$@ RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(@:.png=_image.log) 2>&1 \
	  || { tail -20 $(@:.png=_image.log); exit 1; }

cts-top: $(top_backend)/cts.odb
route-top: $(top_backend)/route.odb
gds-top: $(top_backend)/final.gds $(top_backend)/final.png

signoff-top: $(top_backend)/final.gds $(top_backend)/final.odb signoff-slice
	signoff run signoff/isu_top.toml -j $(TOP_BACKEND_THREADS) --out build/signoff/isu_top
