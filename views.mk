# Hand-off views of both levels

# The views are written from the signed-off layouts as they stand, so build
# them first (make layouts). Each level's views are redone when the content of
# their sources changes, and a level with a view missing is written again.
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_JOBS ?= 3
VIEWS_LOGS = $(VIEWS_WORK)/logs
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Views of each level
VIEWS_FILES_lane = dbf_lane.gds dbf_lane.lef dbf_lane.v \
  $(foreach corner,$(VIEW_CORNERS),dbf_lane_$(corner).lib dbf_lane_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),dbf_lane_$(mode).sdc)
VIEWS_FILES_top = dbf.gds dbf.lef dbf.v \
  $(foreach corner,$(VIEW_CORNERS),dbf_$(corner).lib dbf_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),dbf_$(mode).sdc)

# Sources
# The lane's views, GDS and sign-off SPEF come from its own flow. The top's
# flow extracts only the layouts that a repair round reads, so sign-off
# extracts the final top here.
VIEWS_LANE_SPEF = $(LANE_SPEF_DIR)/parasitics
VIEWS_TOP_SPEF = $(VIEWS_WORK)/dbf_parasitics
VIEWS_LANE_SOURCES = $(LANE_FINAL)/6_final.odb \
  $(addprefix $(LANE_VIEWS_DIR)/,6_final.gds dbf_lane.lef dbf_lane_slow.lib dbf_lane_typ.lib dbf_lane_fast.lib) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_LANE_SPEF)/$(corner).spef) \
  constraints/dbf_lane.sdc scripts/views_netlist.tcl scripts/views_sdc.tcl
VIEWS_TOP_SOURCES = $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.gds \
  $(addprefix $(TOP_LANE_VIEWS)/,dbf_lane_slow.lib dbf_lane_typ.lib dbf_lane_fast.lib) \
  constraints/dbf.sdc scripts/views_top.tcl scripts/views_netlist.tcl scripts/views_sdc.tcl

.PHONY: views views-check

views:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@for level in lane top; do \
	  $(MAKE) --no-print-directory -s views-check VIEWS_LEVELS=$$level > /dev/null 2>&1 \
	    || rm -f $(VIEWS_WORK)/stamps/$$level.sha256; \
	done
	@$(MAKE) --no-print-directory views-lane
	@$(MAKE) --no-print-directory views-top
	@$(MAKE) --no-print-directory views-check

# Stages
# A level's stamp is written only once all of its views are there.
views_level_check = { $(MAKE) --no-print-directory -s views-check VIEWS_LEVELS=$(1) > $(VIEWS_LOGS)/$(1)_check.log \
  || { cat $(VIEWS_LOGS)/$(1)_check.log; exit 1; }; }

$(eval $(call command_stage,views,lane,,$(VIEWS_LANE_SOURCES),\
  $(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-lane-run && $(call views_level_check,lane),\
  $(VIEWS_DIR)/dbf_lane_shift.sdc,$(VIEWS_WORK)))

$(eval $(call command_stage,views,top-spef,,$(TOP_FINAL)/6_final.odb signoff/dbf.toml,\
  $(MAKE) --no-print-directory top-spef-run TOP_SPEF_FROM=$(TOP_FINAL) TOP_SPEF_OUT=$(VIEWS_TOP_SPEF) \
    > $(VIEWS_LOGS)/dbf_parasitics.log 2>&1 || { tail -20 $(VIEWS_LOGS)/dbf_parasitics.log; exit 1; },\
  $(VIEWS_TOP_SPEF)/parasitics/slow.spef,$(VIEWS_WORK)))

$(eval $(call command_stage,views,top,top-spef,$(VIEWS_TOP_SOURCES),\
  $(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-top-run && $(call views_level_check,top),\
  $(VIEWS_DIR)/dbf.lef,$(VIEWS_WORK)))

# Run one openroad session with its log: $(call view_session,NAME,ENVIRONMENT,SCRIPT)
view_session = @echo "views: $(1)"; \
  $(2) openroad -no_init -threads 1 -exit $(3) > $(VIEWS_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(VIEWS_LOGS)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }

# Lane sessions
.PHONY: views-lane-run views-lane-copy views-lane-netlist $(addprefix views-lane-sdc-,$(VIEW_MODES))
views-lane-run: views-lane-copy views-lane-netlist $(addprefix views-lane-sdc-,$(VIEW_MODES))

views-lane-copy:
	@echo "views: lane GDS, abstract, timing views and SPEF"
	cp -L $(LANE_VIEWS_DIR)/6_final.gds $(VIEWS_DIR)/dbf_lane.gds
	cp -L $(addprefix $(LANE_VIEWS_DIR)/,dbf_lane.lef dbf_lane_slow.lib dbf_lane_typ.lib dbf_lane_fast.lib) $(VIEWS_DIR)/
	@for corner in $(VIEW_CORNERS); do \
	  cp -L $(VIEWS_LANE_SPEF)/$$corner.spef $(VIEWS_DIR)/dbf_lane_$$corner.spef || exit 1; \
	done

views-lane-netlist:
	$(call view_session,dbf_lane_netlist,VIEW_ODB=$(LANE_FINAL)/6_final.odb VIEW_OUT=$(VIEWS_DIR)/dbf_lane.v,\
	  scripts/views_netlist.tcl)

$(addprefix views-lane-sdc-,$(VIEW_MODES)): views-lane-sdc-%:
	$(call view_session,dbf_lane_$*_sdc,\
	  VIEW_LIBS="$(CELL_LIB_SLOW) $(foreach m,$(LANE_SRAMS),$(VIEW_SRAMS)/$(m)_slow_1p08V_125C.lib)" \
	  VIEW_ODB=$(LANE_FINAL)/6_final.odb VIEW_SPEF=$(VIEWS_LANE_SPEF)/slow.spef VIEW_SDC=constraints/dbf_lane.sdc \
	  VIEW_MODE_VAR=LANE_MODE VIEW_MODE=$* VIEW_OUT=$(VIEWS_DIR)/dbf_lane_$*.sdc,\
	  scripts/views_sdc.tcl)

# Top sessions
# One timing view a session, each with the lanes' view of its corner
.PHONY: views-top-run views-top-copy views-top-netlist $(addprefix views-top-lib-,$(VIEW_CORNERS)) \
  $(addprefix views-top-sdc-,$(VIEW_MODES))
views-top-run: views-top-copy views-top-netlist $(addprefix views-top-lib-,$(VIEW_CORNERS)) \
  $(addprefix views-top-sdc-,$(VIEW_MODES))

views-top-copy:
	@echo "views: top GDS, with the lanes merged in, and SPEF"
	cp -L $(TOP_FINAL)/6_final.gds $(VIEWS_DIR)/dbf.gds
	@for corner in $(VIEW_CORNERS); do \
	  cp -L $(VIEWS_TOP_SPEF)/parasitics/$$corner.spef $(VIEWS_DIR)/dbf_$$corner.spef || exit 1; \
	done

views-top-netlist:
	$(call view_session,dbf_netlist,VIEW_ODB=$(TOP_FINAL)/6_final.odb VIEW_OUT=$(VIEWS_DIR)/dbf.v,\
	  scripts/views_netlist.tcl)

$(addprefix views-top-lib-,$(VIEW_CORNERS)): views-top-lib-%:
	$(call view_session,dbf_$*_lib,\
	  PLATFORM_DIR=$(VIEW_PLATFORM) VIEW_CORNER=$* VIEW_ODB=$(TOP_FINAL)/6_final.odb \
	  VIEW_SPEF=$(VIEWS_TOP_SPEF)/parasitics/$*.spef VIEW_SDC=constraints/dbf.sdc \
	  VIEW_LANE_DIR=$(TOP_LANE_VIEWS) VIEW_DIR=$(VIEWS_DIR),\
	  scripts/views_top.tcl)

$(addprefix views-top-sdc-,$(VIEW_MODES)): views-top-sdc-%:
	$(call view_session,dbf_$*_sdc,\
	  VIEW_LIBS="$(CELL_LIB_SLOW) $(TOP_LANE_VIEWS)/dbf_lane_slow.lib" \
	  VIEW_ODB=$(TOP_FINAL)/6_final.odb VIEW_SPEF=$(VIEWS_TOP_SPEF)/parasitics/slow.spef VIEW_SDC=constraints/dbf.sdc \
	  VIEW_MODE_VAR=DBF_MODE VIEW_MODE=$* VIEW_OUT=$(VIEWS_DIR)/dbf_$*.sdc,\
	  scripts/views_sdc.tcl)

# Check that every view is there and holds something
VIEWS_LEVELS ?= lane top
views-check:
	@missing=0; \
	for file in $(foreach level,$(VIEWS_LEVELS),$(VIEWS_FILES_$(level))); do \
	  if [ ! -s $(VIEWS_DIR)/$$file ]; then \
	    echo "views: $(VIEWS_DIR)/$$file is missing or empty"; missing=$$((missing + 1)); \
	  else \
	    echo "views: $$(du -h $(VIEWS_DIR)/$$file | cut -f1)	$$file"; \
	  fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views: FAIL, $$missing missing or empty in $(VIEWS_DIR)"; exit 1; fi; \
	echo "views: PASS, every view in $(VIEWS_DIR)"
