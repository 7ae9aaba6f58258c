# Scheldt-DBF build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CORES ?= 8

.PHONY: all model-test check-function check-lane-function ci ci-flow clean

all: model-test check-function

# Reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

# Regenerate the testbench's cases from the model
.PHONY: cases
cases:
	$(PYTHON) tests/gen_cases.py

# Lock, design, bench, coverage and mutants on the RTL
check-function:
	$(SIGNOFF) run signoff/dbf.toml -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/dbf.function

# The lane is tested where it stands, by the top's bench
check-lane-function:
	$(SIGNOFF) run signoff/dbf_lane.toml -j $(CORES) --only lock,design --out build/signoff/dbf_lane.function

-include flow/common/flow.mk
-include flow/dbf_lane/flow.mk
-include flow/dbf/flow.mk
-include checks.mk
-include budgets.mk
-include views.mk

# Flow through placement, floorplan checks and early sign-off of both levels
# The top runs on the placed lane's views here, not on the routed lane's:
# its placement is timing-driven, and views from the lane's floorplan, which
# have no placement under their arcs, stopped its buffering (RSZ-2008). The
# lane's own checks run beside the top's flow.
.PHONY: ci-lane ci-top
ci-flow: lane-views
	$(MAKE) --no-print-directory --output-sync=target -j 2 ci-lane ci-top

ci-lane: lane-check lane-check-cases lane-early

ci-top:
	$(MAKE) --no-print-directory top-check top-check-cases top-early \
	  TOP_LANE_VIEWS=build/dbf_lane/results/ihp-sg13g2/dbf_lane/base

# Layouts for sign-off: the lane routed, repaired and its views written, then
# the top on those views, routed and repaired, each in two rounds
.PHONY: layouts signoff-lane signoff-top
layouts:
	$(MAKE) --no-print-directory lane-routed-views
	$(MAKE) --no-print-directory top-antenna

# Whole sign-off runs of each level on those layouts
signoff-lane:
	$(SIGNOFF) run signoff/dbf_lane.toml -j $(CORES)

signoff-top:
	$(SIGNOFF) run signoff/dbf.toml -j $(CORES)

# Every level from its sources to sign-off, then the own checks and the views
# The lane is built and its views written first. Its sign-off runs beside
# the top's flow, which reads those views, and the top's sign-off and the
# own checks follow. Thread counts are pinned, since the flow repeats
# exactly only at a fixed count. Each step's log goes to build/logs, and the
# run ends with one line for each level, each own check and the views.
SIGNOFF_FLOW_CORES = 8
SIGNOFF_LANE_CORES = 6
SIGNOFF_TOP_CORES = 12
SIGNOFF_LOGS = build/logs
# A rebuild records its figures in runs/signoff.csv, for the commit that
# follows it; SIGNOFF_RECORD= compares them with the committed ones instead.
SIGNOFF_RECORD ?= --record
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "make signoff: lane layout and views"
	$(MAKE) --no-print-directory lane-routed-views FLOW_CORES=$(SIGNOFF_FLOW_CORES)
	@echo "make signoff: lane sign-off beside the top's layout"
	@( $(SIGNOFF) run signoff/dbf_lane.toml -j $(SIGNOFF_LANE_CORES) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff_dbf_lane.log 2>&1 ) & lane=$$!; \
	  $(MAKE) --no-print-directory top-antenna FLOW_CORES=$(SIGNOFF_FLOW_CORES); status=$$?; \
	  wait $$lane; exit $$status
	@echo "make signoff: top sign-off"
	-@$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/signoff_dbf.log 2>&1
	@echo "make signoff: own checks"
	-@$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1
	@echo "make signoff: hand-off views"
	-@$(MAKE) --no-print-directory views > $(SIGNOFF_LOGS)/views.log 2>&1
	@status=0; \
	for level in dbf_lane dbf; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff_$$level.log 2>/dev/null | tail -1); \
	  echo "make signoff: $$level: $${verdict:-no verdict, see $(SIGNOFF_LOGS)/signoff_$$level.log}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for check in check-reset-x check-bridge-reset check-bridge-publish check-flat-timing check-targets check-scan; do \
	  line=$$(grep -h "^  $$check " $(SIGNOFF_LOGS)/own_checks.log 2>/dev/null | tail -1 | sed 's/^ *//'); \
	  echo "make signoff: own check $${line:-$$check did not run}"; \
	  case "$$line" in *PASS) ;; *) status=1 ;; esac; \
	done; \
	line=$$(grep -h '^views: \(PASS\|FAIL\)' $(SIGNOFF_LOGS)/views.log 2>/dev/null | tail -1); \
	echo "make signoff: $${line:-views did not run}"; \
	case "$$line" in "views: PASS"*) ;; *) status=1 ;; esac; \
	exit $$status

# Continuous integration
# The function checks and the flow share no files, so they run side by side.
ci: model-test check-lane-function check-grouper check-grouper-case check-bridge-reset check-bridge-reset-case check-bridge-publish \
  check-bridge-publish-case
	$(MAKE) --no-print-directory --output-sync=target -j 2 check-function ci-flow

clean:
	rm -rf build/*

# Hold delay cells by class, on sign-off's layouts and parasitics of a
# signed-off build: make hold-cells [HOLD_ROOT=CHECKOUT]
HOLD_ROOT ?= .
HOLD_WORK ?= build/hold_cells
HOLD_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
.PHONY: hold-cells
hold-cells:
	@mkdir -p $(HOLD_WORK)
	@for corner in fast slow; do \
	  case $$corner in fast) cells="$(CELL_LIB_FAST)"; suffix=fast_1p32V_m40C; sram=fast_1p32V_m55C ;; \
	    slow) cells="$(CELL_LIB_SLOW)"; suffix=slow_1p08V_125C; sram=slow_1p08V_125C ;; esac; \
	  classes=""; [ $$corner = slow ] && classes=$(abspath $(HOLD_WORK))/LEVEL_fast.tsv; \
	  for level in dbf_lane dbf; do \
	    if [ $$level = dbf_lane ]; then \
	      macros="$(HOLD_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$$sram.lib $(HOLD_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist_$$sram.lib"; \
	    else \
	      macros="$(HOLD_ROOT)/build/dbf_lane/views/dbf_lane_$$corner.lib"; \
	    fi; \
	    echo "hold cells: $$level at the $$corner corner"; \
	    env HOLD_LIBS="$$cells $$macros" HOLD_ODB=$(HOLD_ROOT)/build/signoff/$$level/layout/final.odb \
	      HOLD_SPEF=$(HOLD_ROOT)/build/signoff/$$level/parasitics/$$suffix.spef \
	      HOLD_SDC=$(HOLD_ROOT)/constraints/$$level.sdc HOLD_MODE=func HOLD_CORNER=$$corner \
	      HOLD_POWER=$(HOLD_ROOT)/build/signoff/$$level/power/instances.tsv \
	      HOLD_OUT=$(HOLD_WORK)/$${level}_$$corner.tsv $${classes:+HOLD_CLASSES=$${classes/LEVEL/$$level}} HOLD_THREADS=3 \
	      openroad -no_init -exit scripts/hold_cells.tcl > $(HOLD_WORK)/$${level}_$$corner.log 2>&1 \
	      || { tail -5 $(HOLD_WORK)/$${level}_$$corner.log; exit 1; }; \
	    grep -A8 '^hold cells: summary' $(HOLD_WORK)/$${level}_$$corner.log; \
	  done; \
	done
	@for level in dbf_lane dbf; do \
	  awk -F'\t' -v level=$$level 'FNR == 1 { next } FILENAME ~ /_fast/ { hold[$$1] = $$4 } \
	    FILENAME ~ /_slow/ && $$11 != "none" && $$11 < 0.3 && ($$1 in hold) && hold[$$1] != "none" && hold[$$1] > 0.3 { count++ } \
	    END { printf "hold cells: %s, %d cells on setup paths within 0.3 ns of the limit at the slow corner with over 0.3 ns of hold at the fast corner\n", level, count }' \
	    $(HOLD_WORK)/$${level}_fast.tsv $(HOLD_WORK)/$${level}_slow.tsv; \
	done
