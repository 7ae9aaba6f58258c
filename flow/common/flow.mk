# Flow stages keyed on content

FLOW_HOME ?= /opt/orfs/flow

include $(dir $(lastword $(MAKEFILE_LIST)))cells.mk
FLOW_CORES ?= 4

# The platform bars sg13g2_slgcp_1, which the clock-gate wrapper uses. The
# platform sets the list after the design's configuration, so it is given on
# make's command line.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# The sources that a design file lists: $(call design_files,designs/NAME.json)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Run ORFS targets for one level: $(call orfs,CONFIG,WORK_HOME,TARGETS,EXTRA)
# The targets run in order, one at a time: a parallel make passes its job
# slots down, and ORFS's step targets do not depend on each other.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(4) $(3)

# One stage: $(eval $(call flow_stage,LEVEL,STAGE,PREVIOUS,INPUTS,TARGETS,RESULT,CONFIG,WORK_HOME,EXTRA))
# A stage runs again when the SHA-256 of its inputs and of the previous
# stage's stamp differs from its own stamp, or its result is missing. File
# dates are not used, since a fresh checkout gives every file a new date.
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p $(8)/stamps
	@hash=$$$$(sha256sum $(sort $(4)) $(if $(3),$(8)/stamps/$(3).sha256) | sha256sum | cut -c1-64); \
	if [ -f $(6) ] && [ "$$$$hash" = "$$$$(cat $(8)/stamps/$(2).sha256 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged, keeping $(6)"; \
	else \
	  echo "$(1) $(2): running"; \
	  rm -f $(8)/stamps/$(2).sha256; \
	  $(call orfs,$(7),$(8),$(5),$(9)) && echo $$$$hash > $(8)/stamps/$(2).sha256; \
	fi
endef

# A stage that runs a command of its own rather than ORFS targets:
# $(eval $(call command_stage,LEVEL,STAGE,PREVIOUS,INPUTS,COMMAND,RESULT,WORK_HOME))
# The same rule as flow_stage: it runs again when its inputs' content or the
# previous stage's stamp changes, or its result is missing.
define command_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p $(7)/stamps
	@hash=$$$$(sha256sum $(sort $(4)) $(if $(3),$(7)/stamps/$(3).sha256) | sha256sum | cut -c1-64); \
	if [ -f $(6) ] && [ "$$$$hash" = "$$$$(cat $(7)/stamps/$(2).sha256 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged, keeping $(6)"; \
	else \
	  echo "$(1) $(2): running"; \
	  rm -f $(7)/stamps/$(2).sha256; \
	  ( $(5) ) && echo $$$$hash > $(7)/stamps/$(2).sha256; \
	fi
endef
