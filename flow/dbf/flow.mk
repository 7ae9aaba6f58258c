# Top flow targets

TOP_CONFIG = flow/dbf/config.mk
TOP_WORK ?= build/dbf
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/dbf/base
TOP_RTL ?= $(filter-out rtl/dbf_lane.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = constraints/dbf.sdc
TOP_SETTINGS = $(TOP_CONFIG) flow/common/settings.mk $(CELL_SETTINGS) flow/dbf/outline.tcl

# Lane views
# The lane's own flow writes them: from the routed and repaired lane by
# default (make lane-routed-views), from the placed lane for the early top in
# CI. Point TOP_LANE_VIEWS elsewhere to run the top on another abstract of
# the same outline and pins.
TOP_LANE_VIEWS ?= build/dbf_lane/views
TOP_LANE_ABSTRACT = $(addprefix $(TOP_LANE_VIEWS)/,dbf_lane.lef dbf_lane_typ.lib dbf_lane_slow.lib dbf_lane_fast.lib)
TOP_SOURCES = VERILOG_FILES="$(abspath $(TOP_RTL))" LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS))

$(TOP_LANE_ABSTRACT):
	@echo "top: lane view $@ is missing; build the lane's abstract or set TOP_LANE_VIEWS"
	@exit 1

# The clock chains are set again on the global routes and in each repair
# round after routing
TOP_CLOCK_TRIM = flow/dbf/clock_trim.tcl flow/dbf/clock_chains.tcl flow/common/clock_buffers.tcl \
  $(addprefix $(TOP_LANE_VIEWS)/,dbf_lane_slow.insertion dbf_lane_fast.insertion)

# Stages
top-synth: $(TOP_LANE_ABSTRACT)
$(eval $(call flow_stage,top,synth,,\
  $(TOP_RTL) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_LANE_ABSTRACT) flow/common/synth.tcl,\
  do-yosys-canonicalize do-yosys do-1_synth,\
  $(TOP_RESULTS)/1_synth.odb,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

$(eval $(call flow_stage,top,floorplan,synth,\
  $(TOP_SDC) $(TOP_SETTINGS) flow/common/make_tracks.tcl flow/dbf/fastroute.tcl \
  flow/dbf/lanes.tcl flow/dbf/pins.tcl flow/dbf/pdn.tcl flow/dbf_lane/scan_replace.tcl,\
  do-floorplan,\
  $(TOP_RESULTS)/2_floorplan.odb,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

$(eval $(call flow_stage,top,place,floorplan,\
  $(TOP_SETTINGS) flow/common/post_place.tcl flow/dbf/scan_stitch.tcl,\
  do-place,\
  $(TOP_RESULTS)/3_place.odb,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

$(eval $(call flow_stage,top,cts,place,\
  $(TOP_SDC) $(TOP_SETTINGS) flow/common/post_cts.tcl flow/dbf/clock_balance.tcl flow/dbf/clock_chains.tcl flow/common/clock_buffers.tcl flow/common/clock_leaves.tcl \
  $(addprefix $(TOP_LANE_VIEWS)/,dbf_lane_slow.insertion dbf_lane_fast.insertion),\
  do-cts,\
  $(TOP_RESULTS)/4_cts.odb,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

$(eval $(call flow_stage,top,grt,cts,\
  $(TOP_SETTINGS) flow/dbf/fastroute.tcl flow/dbf/lane_antennas.tcl flow/dbf/pre_grt.tcl $(TOP_CLOCK_TRIM),\
  do-5_1_grt,\
  $(TOP_RESULTS)/5_1_grt.odb,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

$(eval $(call flow_stage,top,route,grt,\
  $(TOP_SETTINGS),\
  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
  $(TOP_RESULTS)/5_route.odb,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

$(eval $(call flow_stage,top,final,route,\
  $(TOP_SETTINGS) $(TOP_LANE_VIEWS)/6_final.gds,\
  do-finish do-gds,\
  $(TOP_RESULTS)/6_final.gds,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SOURCES)))

# Repair of the routed top against sign-off's parasitics, in two rounds
# As at the lane: sign-off extracts the routed top, the repair reads that
# SPEF with the lanes' views at both corners, routes the changed nets again,
# fills, and finishes the variant to its own 6_final.odb and GDS. A second
# round repairs what the first left on the nets that it added; its variant,
# repair2, is the layout that sign-off reads.
TOP_REPAIR = $(TOP_WORK)/results/ihp-sg13g2/dbf/repair
TOP_REPAIR2 = $(TOP_WORK)/results/ihp-sg13g2/dbf/repair2
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/dbf/eco
TOP_SKEW = $(TOP_WORK)/results/ihp-sg13g2/dbf/skew
TOP_SETUP = $(TOP_WORK)/results/ihp-sg13g2/dbf/setup
TOP_ANTENNA = $(TOP_WORK)/results/ihp-sg13g2/dbf/antenna
TOP_FINAL = $(TOP_ANTENNA)
TOP_SPEF_REPAIR2 = $(TOP_WORK)/parasitics_repair2
TOP_SPEF_ECO = $(TOP_WORK)/parasitics_eco
TOP_SPEF_SKEW = $(TOP_WORK)/parasitics_skew
TOP_ROUTE_SPEF = $(TOP_WORK)/parasitics_route
TOP_SPEF_REPAIR = $(TOP_WORK)/parasitics_repair
# Extraction reads only the layout, which the previous stage's stamp covers.
TOP_SIGNOFF_INPUTS =

# Sign-off's parasitics of a routed top: make top-spef-run TOP_SPEF_FROM=RESULTS TOP_SPEF_OUT=FOLDER
TOP_SPEF_FROM ?= $(TOP_RESULTS)
TOP_SPEF_OUT ?= $(TOP_ROUTE_SPEF)
.PHONY: top-spef-run top-repair-run
top-spef-run:
	signoff run signoff/dbf.toml --only parasitics -D lane=$(TOP_LANE_VIEWS) -D top=$(TOP_SPEF_FROM) --out $(TOP_SPEF_OUT)
	@for corner in slow fast typ; do \
	  ls $(TOP_SPEF_OUT)/parasitics/$${corner}_*.spef > /dev/null || exit 1; \
	  ln -sf $$(basename $$(ls $(TOP_SPEF_OUT)/parasitics/$${corner}_*.spef)) $(TOP_SPEF_OUT)/parasitics/$$corner.spef; \
	done

# One round: make top-repair-run TOP_REPAIR_FROM=RESULTS TOP_REPAIR_SPEF=FOLDER TOP_REPAIR_VARIANT=NAME
TOP_REPAIR_FROM ?= $(TOP_RESULTS)
TOP_REPAIR_SPEF ?= $(TOP_ROUTE_SPEF)
TOP_REPAIR_VARIANT ?= repair
TOP_REPAIR_SCRIPT ?= flow/common/route_repair.tcl
TOP_REPAIR_CLOCK ?= flow/dbf/clock_trim.tcl
TOP_HOLD_RECOVERY ?=
TOP_SETUP_ECO_LIMIT ?=
TOP_REPAIR_TO = $(TOP_WORK)/results/ihp-sg13g2/dbf/$(TOP_REPAIR_VARIANT)
top-repair-run:
	@mkdir -p $(TOP_REPAIR_TO)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 REPAIR_ODB=$(TOP_REPAIR_FROM)/6_final.odb \
	  REPAIR_MACROS_SLOW=$(abspath $(TOP_LANE_VIEWS))/dbf_lane_slow.lib \
	  REPAIR_MACROS_FAST=$(abspath $(TOP_LANE_VIEWS))/dbf_lane_fast.lib \
	  REPAIR_SPEF_SLOW=$(TOP_REPAIR_SPEF)/parasitics/slow.spef REPAIR_SPEF_FAST=$(TOP_REPAIR_SPEF)/parasitics/fast.spef \
	  FLOW_SDC_FILE=$(TOP_SDC) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS = //p' $(TOP_CONFIG))" \
	  FASTROUTE_TCL=flow/dbf/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  REPAIR_RESULT=$(TOP_REPAIR_TO)/6_1_fill \
	  REPAIR_CLOCK_TCL=$(TOP_REPAIR_CLOCK) FLOW_COMMON=$(abspath flow/common) TOP_FLOW=$(abspath flow/dbf) \
	  HOLD_RECOVERY_MARGIN=$(TOP_HOLD_RECOVERY) SETUP_ECO_LIMIT=$(TOP_SETUP_ECO_LIMIT) \
	  LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) \
	  openroad -no_init -threads $(FLOW_CORES) -exit $(TOP_REPAIR_SCRIPT) > $(TOP_WORK)/route_$(TOP_REPAIR_VARIANT).log 2>&1 \
	  || { tail -20 $(TOP_WORK)/route_$(TOP_REPAIR_VARIANT).log; exit 1; }
	cp $(TOP_REPAIR_TO)/6_1_fill.sdc $(TOP_REPAIR_TO)/6_final.sdc
	$(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	  FLOW_VARIANT=$(TOP_REPAIR_VARIANT) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(TOP_SOURCES) \
	  do-6_report do-gds

$(eval $(call command_stage,top,route-spef,final,$(TOP_SIGNOFF_INPUTS),\
  $(MAKE) --no-print-directory top-spef-run,\
  $(TOP_ROUTE_SPEF)/parasitics/slow.spef,$(TOP_WORK)))

$(eval $(call command_stage,top,repair,route-spef,flow/common/route_repair.tcl $(TOP_CLOCK_TRIM) $(TOP_SETTINGS),\
  $(MAKE) --no-print-directory top-repair-run,\
  $(TOP_REPAIR)/6_final.gds,$(TOP_WORK)))

$(eval $(call command_stage,top,repair-spef,repair,$(TOP_SIGNOFF_INPUTS),\
  $(MAKE) --no-print-directory top-spef-run TOP_SPEF_FROM=$(TOP_REPAIR) TOP_SPEF_OUT=$(TOP_SPEF_REPAIR),\
  $(TOP_SPEF_REPAIR)/parasitics/slow.spef,$(TOP_WORK)))

$(eval $(call command_stage,top,repair2,repair-spef,flow/common/route_repair2.tcl $(TOP_CLOCK_TRIM) $(TOP_SETTINGS),\
  $(MAKE) --no-print-directory top-repair-run TOP_REPAIR_FROM=$(TOP_REPAIR) TOP_REPAIR_SPEF=$(TOP_SPEF_REPAIR) TOP_REPAIR_VARIANT=repair2 \
    TOP_REPAIR_SCRIPT=flow/common/route_repair2.tcl,\
  $(TOP_REPAIR2)/6_final.gds,$(TOP_WORK)))

# Clock leaves once more on the extracted top, as a scripted change of the
# routed database, with the second round's repair. This round also takes
# off surplus hold delay cells, with the lane's margin of 0.10 ns.
$(eval $(call command_stage,top,repair2-spef,repair2,$(TOP_SIGNOFF_INPUTS),\
  $(MAKE) --no-print-directory top-spef-run TOP_SPEF_FROM=$(TOP_REPAIR2) TOP_SPEF_OUT=$(TOP_SPEF_REPAIR2),\
  $(TOP_SPEF_REPAIR2)/parasitics/slow.spef,$(TOP_WORK)))

$(eval $(call command_stage,top,eco,repair2-spef,flow/common/route_repair2.tcl flow/common/hold_recovery.tcl flow/dbf/clock_eco.tcl flow/common/clock_leaves.tcl $(TOP_SETTINGS),\
  $(MAKE) --no-print-directory top-repair-run TOP_REPAIR_FROM=$(TOP_REPAIR2) TOP_REPAIR_SPEF=$(TOP_SPEF_REPAIR2) TOP_REPAIR_VARIANT=eco \
    TOP_REPAIR_SCRIPT=flow/common/route_repair2.tcl TOP_REPAIR_CLOCK=flow/dbf/clock_eco.tcl TOP_HOLD_RECOVERY=0.10,\
  $(TOP_ECO)/6_final.gds,$(TOP_WORK)))

# Port registers on an early gated branch, as a scripted change of the
# routed database: the branch gets clock buffers behind its gate
# (flow/dbf/port_skew.tcl), with the round's repair.
$(eval $(call command_stage,top,eco-spef,eco,$(TOP_SIGNOFF_INPUTS),\
  $(MAKE) --no-print-directory top-spef-run TOP_SPEF_FROM=$(TOP_ECO) TOP_SPEF_OUT=$(TOP_SPEF_ECO),\
  $(TOP_SPEF_ECO)/parasitics/slow.spef,$(TOP_WORK)))

$(eval $(call command_stage,top,skew,eco-spef,flow/common/route_repair2.tcl flow/dbf/port_skew.tcl $(TOP_SETTINGS),\
  $(MAKE) --no-print-directory top-repair-run TOP_REPAIR_FROM=$(TOP_ECO) TOP_REPAIR_SPEF=$(TOP_SPEF_ECO) TOP_REPAIR_VARIANT=skew \
    TOP_REPAIR_SCRIPT=flow/common/route_repair2.tcl TOP_REPAIR_CLOCK=flow/dbf/port_skew.tcl,\
  $(TOP_SKEW)/6_final.gds,$(TOP_WORK)))

# Hold-repair cells off near-critical setup paths, as a scripted change of the
# routed database (flow/dbf/setup_eco.tcl): every delay cell and hold-repair
# buffer with a setup path within 0.30 ns of its limit through it is taken
# off, and hold is repaired again with that setup margin, in the round's repair.
$(eval $(call command_stage,top,skew-spef,skew,$(TOP_SIGNOFF_INPUTS),\
  $(MAKE) --no-print-directory top-spef-run TOP_SPEF_FROM=$(TOP_SKEW) TOP_SPEF_OUT=$(TOP_SPEF_SKEW),\
  $(TOP_SPEF_SKEW)/parasitics/slow.spef,$(TOP_WORK)))

$(eval $(call command_stage,top,setup,skew-spef,flow/common/route_repair2.tcl flow/common/hold_recovery.tcl flow/dbf/setup_eco.tcl $(TOP_SETTINGS),\
  $(MAKE) --no-print-directory top-repair-run TOP_REPAIR_FROM=$(TOP_SKEW) TOP_REPAIR_SPEF=$(TOP_SPEF_SKEW) TOP_REPAIR_VARIANT=setup \
    TOP_REPAIR_SCRIPT=flow/common/route_repair2.tcl TOP_REPAIR_CLOCK=flow/dbf/setup_eco.tcl TOP_SETUP_ECO_LIMIT=0.30,\
  $(TOP_SETUP)/6_final.gds,$(TOP_WORK)))

# Antenna diodes at the lanes' edges once more, as a scripted change of the
# routed database (flow/dbf/antenna_eco.tcl): every lane input and every gate
# that a lane drives with no diode within 10 um gets one beside it, where
# legalization finds room. Its layout is the one that sign-off reads.
$(eval $(call command_stage,top,antenna,setup,flow/dbf/antenna_eco.tcl $(TOP_SETTINGS),\
  $(MAKE) --no-print-directory top-repair-run TOP_REPAIR_FROM=$(TOP_SETUP) TOP_REPAIR_VARIANT=antenna \
    TOP_REPAIR_SCRIPT=flow/dbf/antenna_eco.tcl,\
  $(TOP_ANTENNA)/6_final.gds,$(TOP_WORK)))

# Floorplan and scan targets of the placed top
.PHONY: top-check
top-check: top-place
	openroad -python -exit scripts/check_floorplan_top.py --level dbf --config $(TOP_CONFIG) \
	  --floorplan $(TOP_RESULTS)/2_floorplan.odb --placed $(TOP_RESULTS)/3_place.odb

# Wrong settings that the floorplan check must refuse
.PHONY: top-check-cases
top-check-cases: top-place
	@for case in tests/cases/floorplan/dbf/*.mk; do \
	  echo "floorplan case $$case"; \
	  if openroad -python -exit scripts/check_floorplan_top.py --level dbf --config $$case \
	    --floorplan $(TOP_RESULTS)/2_floorplan.odb --placed $(TOP_RESULTS)/3_place.odb; then \
	    echo "floorplan case $$case: passed the check, which must refuse it"; exit 1; \
	  fi; \
	  echo "floorplan case $$case: refused as it must be"; \
	done
	@mkdir -p $(TOP_WORK)/cases
	@for case in tests/cases/scan/dbf/*.py; do \
	  broken=$(TOP_WORK)/cases/$$(basename $$case .py).odb; \
	  echo "scan case $$case"; \
	  openroad -python -exit $$case $(TOP_RESULTS)/3_place.odb $$broken || exit 1; \
	  if openroad -python -exit scripts/check_floorplan_top.py --level dbf --config $(TOP_CONFIG) \
	    --floorplan $(TOP_RESULTS)/2_floorplan.odb --placed $$broken; then \
	    echo "scan case $$case: passed the check, which must refuse it"; exit 1; \
	  fi; \
	  echo "scan case $$case: refused as it must be"; \
	done

# Sign-off's early checks on the placed top, or on its netlist alone
.PHONY: top-early top-early-synth
top-early: top-place
	signoff run signoff/dbf.toml --early $(TOP_RESULTS)/3_place.odb -D lane=$(TOP_LANE_VIEWS)

top-early-synth: top-synth
	signoff run signoff/dbf.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane=$(TOP_LANE_VIEWS)

# Picture of the routed top
.PHONY: top-routed-image
top-routed-image: top-antenna
	LAYOUT_ODB=$(abspath $(TOP_FINAL)/6_final.odb) LAYOUT_IMAGE=$(abspath doc/images/dbf_routed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
	LAYOUT_ODB=$(abspath $(TOP_FINAL)/6_final.odb) LAYOUT_IMAGE=$(abspath doc/images/dbf_routed_small.png) \
	  LAYOUT_RESOLUTION=8 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
