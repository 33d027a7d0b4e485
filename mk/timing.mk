PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: flat-timing slack-correlation timing-cases flat-timing-cases slack-correlation-cases correlation-verdict-cases

TIMING_THREADS ?= 4
TIMING_TIMEOUT ?= 3600

# flat timing of the top with its eight slices
# One sta session a mode and corner: setup at slow, hold at fast. Every run
# goes ahead after a failure, so the summary shows all four. FLAT_SDC
# replaces the mode's constraints in every run.
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(BUILD)/isu_top/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/isu_slice/final.v
FLAT_TOP_SPEF ?= $(BUILD)/isu_top/final.spef
FLAT_SLICE_SPEF ?= $(BUILD)/isu_slice/final.spef
FLAT_OUT ?= $(FLAT_TIMING)
FLAT_RUNS ?= func:slow func:fast shift:slow shift:fast

flat-timing:
	mkdir -p $(FLAT_OUT)
	@cd $(PROJECT_ROOT) && status=0 && summary=$(FLAT_OUT)/summary.txt && : > $$summary && \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%:*} && corner=$${run#*:} && log=$(FLAT_OUT)/$${mode}_$$corner.log && \
	  if MODE=$$mode CORNER=$$corner OUT_DIR=$(FLAT_OUT) FLOW_HOME=$(FLOW_HOME) \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	      TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) $(if $(FLAT_SDC),SDC=$(FLAT_SDC)) \
	      timeout $(TIMING_TIMEOUT) sta -no_init -no_splash -threads $(TIMING_THREADS) \
	      -exit scripts/flat_timing.tcl > $$log 2>&1; then \
	    cat $(FLAT_OUT)/$${mode}_$$corner/figures.txt >> $$summary; \
	  else \
	    status=1; \
	    cat $(FLAT_OUT)/$${mode}_$$corner/figures.txt >> $$summary 2>/dev/null || true; \
	    { grep -E '^(flat timing:|Error)' $$log || echo "$$mode $$corner: failed without a verdict, see $$log"; } >> $$summary; \
	  fi; \
	done; \
	cat $$summary; \
	exit $$status

# slack correlation
# Each level's 200 worst setup endpoints at placement, after the tree and at
# global route, and its 200 worst hold endpoints after the tree and at global
# route, less the stage's margin, against the extracted slack of the routed
# level at the same endpoints. Every level is measured even after a
# failure, and a missing database fails its level. LEVEL picks one level.
SLACK_CORRELATION := $(BUILD)/slack_correlation
CORRELATION_MARGINS ?= $(TECH_DIR)/margins.tcl
CORRELATION_INPUT_isu_slice ?= $(BUILD)/isu_slice
CORRELATION_INPUT_isu_top ?= $(BUILD)/isu_top
CORRELATION_LEVELS := $(or $(LEVEL),isu_slice isu_top)

slack-correlation: $(TECH_DIR)/cells.tcl
	@cd $(PROJECT_ROOT) && status=0 && summary=$(SLACK_CORRELATION)/summary.txt && \
	mkdir -p $(SLACK_CORRELATION) && : > $$summary && \
	for level in $(CORRELATION_LEVELS); do \
	  out=$(SLACK_CORRELATION)/$$level && mkdir -p $$out && rm -f $$out/*.tsv $$out/correlation.rpt && \
	  input=$$(case $$level in isu_slice) echo $(CORRELATION_INPUT_isu_slice);; *) echo $(CORRELATION_INPUT_isu_top);; esac) && \
	  failed=0 && \
	  for stage in place cts global_route final; do \
	    if ! LEVEL=$$level STAGE=$$stage INPUT_DIR=$$input OUT_DIR=$$out MARGINS=$(CORRELATION_MARGINS) \
	        SLICE_DIR=$(CORRELATION_INPUT_isu_slice) TECH_DIR=$(TECH_DIR) \
	        FLOW_HOME=$(FLOW_HOME) THREADS=$(TIMING_THREADS) \
	        timeout $(TIMING_TIMEOUT) openroad -no_init -no_splash -threads $(TIMING_THREADS) \
	        -exit scripts/slack_correlation.tcl > $$out/$$stage.log 2>&1; then \
	      status=1; failed=1; \
	      cat $$out/correlation.rpt 2>/dev/null || true; \
	      { grep '^slack correlation:' $$out/$$stage.log || echo "slack correlation: $$level $$stage failed without a verdict, see $$out/$$stage.log"; } | tee -a $$summary; \
	      break; \
	    fi; \
	    grep "^$$level $$stage" $$out/$$stage.log || true; \
	  done; \
	  [ $$failed = 1 ] || { cat $$out/correlation.rpt; echo "slack correlation: $$level passes" >> $$summary; }; \
	done; \
	cat $$summary; \
	exit $$status

# bad inputs that must fail, each for its own reason
timing-cases: flat-timing-cases slack-correlation-cases

# a slice extraction that annotates nothing, and shift constraints that hold
# the clock gates of one slice open, which leaves the registers behind them
# without a clock
flat-timing-cases:
	@mkdir -p $(FLAT_TIMING)
	@if $(MAKE) --no-print-directory flat-timing FLAT_RUNS=func:slow \
	    FLAT_SLICE_SPEF=$(PROJECT_ROOT)/tests/cases/flat_timing_slice_empty.spef \
	    FLAT_OUT=$(FLAT_TIMING)/case_empty_spef > $(FLAT_TIMING)/case_empty_spef.log 2>&1; then \
	  echo "flat timing passed an empty slice extraction"; exit 1; \
	fi
	grep 'lack parasitics' $(FLAT_TIMING)/case_empty_spef/summary.txt
	@if $(MAKE) --no-print-directory flat-timing FLAT_RUNS=shift:slow \
	    FLAT_SDC=tests/cases/flat_timing_gate_held.sdc \
	    FLAT_OUT=$(FLAT_TIMING)/case_gate_held > $(FLAT_TIMING)/case_gate_held.log 2>&1; then \
	  echo "flat timing passed registers without a clock"; exit 1; \
	fi
	grep 'without a rising clock edge' $(FLAT_TIMING)/case_gate_held/summary.txt

# the verdict alone on a few hand-made slacks: they pass with the set-up's
# margins and fail on hold with hold margins of -100 ps
CORRELATION_SLACKS := $(PROJECT_ROOT)/tests/cases/slack_correlation_slacks
correlation_verdict = rm -rf $(SLACK_CORRELATION)/$(1) && mkdir -p $(SLACK_CORRELATION)/$(1) && \
  cp $(CORRELATION_SLACKS)/*.tsv $(SLACK_CORRELATION)/$(1)/ && \
  cd $(PROJECT_ROOT) && LEVEL=isu_slice STAGE=compare OUT_DIR=$(SLACK_CORRELATION)/$(1) MARGINS=$(2) \
  TECH_DIR=$(TECH_DIR) openroad -no_init -no_splash -threads 1 -exit scripts/slack_correlation.tcl \
  > $(SLACK_CORRELATION)/$(1).log 2>&1

correlation-verdict-cases: $(TECH_DIR)/margins.tcl
	@mkdir -p $(SLACK_CORRELATION)
	@$(call correlation_verdict,case_verdict_pass,$(TECH_DIR)/margins.tcl) || \
	  { cat $(SLACK_CORRELATION)/case_verdict_pass.log; echo "slack correlation failed slacks within its limit"; exit 1; }
	grep '^slack correlation: isu_slice: every stage' $(SLACK_CORRELATION)/case_verdict_pass.log
	@if $(call correlation_verdict,case_verdict_hold,$(PROJECT_ROOT)/tests/cases/slack_correlation_hold_margins.tcl); then \
	  echo "slack correlation passed hold margins of -100 ps on hand-made slacks"; exit 1; \
	fi
	grep '^slack correlation: .* hold: .*optimistic' $(SLACK_CORRELATION)/case_verdict_hold.log

# on the layouts: stage margins of -100 ps for setup and then for hold,
# each of which makes its check look far too optimistic, and a level
# without its databases
slack-correlation-cases: correlation-verdict-cases
	@mkdir -p $(SLACK_CORRELATION)/case_margins $(SLACK_CORRELATION)/case_hold_margins $(SLACK_CORRELATION)/case_missing
	@if $(MAKE) --no-print-directory slack-correlation LEVEL=isu_slice \
	    CORRELATION_MARGINS=$(PROJECT_ROOT)/tests/cases/slack_correlation_margins.tcl \
	    SLACK_CORRELATION=$(SLACK_CORRELATION)/case_margins > $(SLACK_CORRELATION)/case_margins.log 2>&1; then \
	  echo "slack correlation passed margins of -100 ps"; exit 1; \
	fi
	grep '^slack correlation: .* setup: .*optimistic' $(SLACK_CORRELATION)/case_margins.log
	@if $(MAKE) --no-print-directory slack-correlation LEVEL=isu_slice \
	    CORRELATION_MARGINS=$(PROJECT_ROOT)/tests/cases/slack_correlation_hold_margins.tcl \
	    SLACK_CORRELATION=$(SLACK_CORRELATION)/case_hold_margins > $(SLACK_CORRELATION)/case_hold_margins.log 2>&1; then \
	  echo "slack correlation passed hold margins of -100 ps"; exit 1; \
	fi
	grep '^slack correlation: .* hold: .*optimistic' $(SLACK_CORRELATION)/case_hold_margins.log
	@if $(MAKE) --no-print-directory slack-correlation LEVEL=isu_slice \
	    CORRELATION_INPUT_isu_slice=$(SLACK_CORRELATION)/case_missing_input \
	    SLACK_CORRELATION=$(SLACK_CORRELATION)/case_missing > $(SLACK_CORRELATION)/case_missing.log 2>&1; then \
	  echo "slack correlation passed a level without its databases"; exit 1; \
	fi
	grep '^slack correlation: .*place.odb is missing' $(SLACK_CORRELATION)/case_missing.log
