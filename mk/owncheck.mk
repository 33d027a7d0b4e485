PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: slvt-share slvt-share-slice slvt-share-top ir-share ir-share-cases

# slvt share
# the final databases, or a placed one given on the command line
SLVT_SLICE_DB ?= build/isu_slice/final.odb
SLVT_TOP_DB ?= build/isu_top/final.odb
SLVT_LIMIT_PCT ?= 35

define slvt_share
cd $(PROJECT_ROOT) && LEVEL=$(1) DATABASE=$(2) LIMIT_PCT=$(SLVT_LIMIT_PCT) \
  openroad -no_init -no_splash -threads 1 -exit scripts/slvt_share.tcl
endef

slvt-share-slice:
	$(call slvt_share,isu_slice,$(SLVT_SLICE_DB))

slvt-share-top:
	$(call slvt_share,isu_top,$(SLVT_TOP_DB))

slvt-share: slvt-share-slice slvt-share-top

# ir share
IR_SLICE_REPORT ?= build/signoff/isu_slice/report.json
IR_TOP_REPORT ?= build/signoff/isu_top/report.json

ir-share:
	cd $(PROJECT_ROOT) && python3 scripts/ir_share.py --slice-report $(IR_SLICE_REPORT) --top-report $(IR_TOP_REPORT)

# the hand-made reports must give one pass and two failures
ir-share-cases:
	cd $(PROJECT_ROOT) && python3 scripts/ir_share.py --slice-report tests/cases/ir_share_slice.json --top-report tests/cases/ir_share_top.json
	cd $(PROJECT_ROOT) && ! python3 scripts/ir_share.py --slice-report tests/cases/ir_share_slice.json --top-report tests/cases/ir_share_top_over.json
	cd $(PROJECT_ROOT) && ! python3 scripts/ir_share.py --slice-report tests/cases/ir_share_slice.json --top-report tests/cases/ir_share_top_error.json
