PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_THREADS ?= 2

.PHONY: handoff

# hand-off views of both levels from their final databases
# Each Liberty view is written in a session of its own, because a timing
# model written with several corners loaded can take the slow clock-to-output
# into the fast view. Run at most two sessions at once (make -j2 handoff).
HANDOFF := $(BUILD)/handoff
HANDOFF_SLICE_DIR ?= $(BUILD)/isu_slice
HANDOFF_TOP_DIR ?= $(BUILD)/isu_top
handoff_work := $(HANDOFF)/work
handoff_slice := $(HANDOFF)/isu_slice
handoff_top := $(HANDOFF)/isu_top
handoff_corners := slow typical fast

# A missing database or flow output stops the hand-off with its name, where
# make would otherwise start a rebuild of the whole level.
handoff_input = $(if $(wildcard $(1)),$(1),$(handoff_work)/missing$(1))

$(handoff_work)/missing%:
	@echo "handoff: $* is missing; build its level first" >&2
	@exit 1

define handoff_session
mkdir -p $(handoff_work) && cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) THREADS=$(HANDOFF_THREADS) $(1) \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef

# The extraction of the views must be the one that the flow wrote beside the
# database, apart from its date.
define handoff_same_spef
if ! cmp -s <(grep -v '^\*DATE ' $(1)) <(grep -v '^\*DATE ' $(2)); then \
  echo "handoff: $(2) differs from $(1)"; rm -f $(2); exit 1; \
fi
endef

# slice
# flow/slice/views.tcl writes the abstract and the extraction in its slow
# session, and the other corners read that extraction.
slice_database := $(call handoff_input,$(HANDOFF_SLICE_DIR)/final.odb)
slice_spef := $(call handoff_input,$(HANDOFF_SLICE_DIR)/final.spef)
slice_view_inputs := $(slice_database) $(view_sdc)/isu_slice_view.sdc \
  $(call stamp,handoff-slice,flow/slice/views.tcl flow/slice/view_models.tcl flow/slice/corners.tcl)
slice_view_vars = SDC=$(view_sdc)/isu_slice_view.sdc BUILD_DIR=$(HANDOFF_SLICE_DIR) \
  VIEW_STAGE=final VIEWS_DIR=$(handoff_slice)

$(handoff_slice)/isu_slice_slow.lib $(handoff_slice)/isu_slice.lef $(handoff_slice)/isu_slice.spef &: $(slice_view_inputs) $(slice_spef)
	mkdir -p $(handoff_slice)
	$(call handoff_session,$(slice_view_vars) CORNER=slow,flow/slice/views.tcl,$(handoff_work)/isu_slice_slow.log)
	$(call handoff_same_spef,$(slice_spef),$(handoff_slice)/isu_slice.spef)

$(handoff_slice)/isu_slice_%.lib: $(handoff_slice)/isu_slice.spef $(slice_view_inputs)
	$(call handoff_session,$(slice_view_vars) CORNER=$*,flow/slice/views.tcl,$(handoff_work)/isu_slice_$*.log)

# top
# The top is timed through the slice's hand-off views of the same corner.
top_database := $(call handoff_input,$(HANDOFF_TOP_DIR)/final.odb)
top_spef := $(call handoff_input,$(HANDOFF_TOP_DIR)/final.spef)
top_view_inputs := $(top_database) $(view_sdc)/isu_top_view.sdc \
  $(call stamp,handoff-top,flow/top/views.tcl flow/slice/view_models.tcl flow/top/corners.tcl flow/slice/corners.tcl)
top_view_vars = SDC=$(view_sdc)/isu_top_view.sdc BUILD_DIR=$(HANDOFF_TOP_DIR) \
  VIEWS_DIR=$(handoff_top) SLICE_VIEWS=$(handoff_slice)

$(handoff_top)/isu_top_slow.lib $(handoff_top)/isu_top.lef $(handoff_top)/isu_top.spef &: $(top_view_inputs) $(top_spef) $(handoff_slice)/isu_slice_slow.lib
	mkdir -p $(handoff_top)
	$(call handoff_session,$(top_view_vars) CORNER=slow,flow/top/views.tcl,$(handoff_work)/isu_top_slow.log)
	$(call handoff_same_spef,$(top_spef),$(handoff_top)/isu_top.spef)

$(handoff_top)/isu_top_%.lib: $(handoff_top)/isu_top.spef $(handoff_slice)/isu_slice_%.lib $(top_view_inputs)
	$(call handoff_session,$(top_view_vars) CORNER=$*,flow/top/views.tcl,$(handoff_work)/isu_top_$*.log)

# layout, netlist and constraints as the flow wrote them, and checksums of
# the whole folder, so that a copy can be checked against it
# $(1) level, $(2) its build folder
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef _func.sdc _shift.sdc \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner)_hold.lib))

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_input,$(2)/final.gds)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call handoff_input,$(2)/final.v)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(PROJECT_ROOT)/constraints/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# flow/slice/view_models.tcl writes each corner's hold view beside its view
$(HANDOFF)/$(1)/$(1)_%_hold.lib: $(HANDOFF)/$(1)/$(1)_%.lib
	test -s $$@

$(HANDOFF)/$(1)/SHA256SUMS: $(call handoff_views,$(1))
	cd $$(@D) && sha256sum $(notdir $(call handoff_views,$(1))) > $$(@F)
endef

$(eval $(call handoff_level,isu_slice,$(HANDOFF_SLICE_DIR)))
$(eval $(call handoff_level,isu_top,$(HANDOFF_TOP_DIR)))

handoff: $(handoff_slice)/SHA256SUMS $(handoff_top)/SHA256SUMS
	ls -l $(handoff_slice) $(handoff_top)
