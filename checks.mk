# Own checks

CHECKS_WORK ?= build/checks

# The signed-off layouts are the repaired variants; their views and netlists
# stand there. Synthesis and floorplan stay in base.
CHECK_LANE_LAYOUT ?= build/dbf_lane/results/ihp-sg13g2/dbf_lane/repair3
CHECK_TOP_LAYOUT ?= build/dbf/results/ihp-sg13g2/dbf/antenna

.PHONY: own-checks own-checks-cases check-reset-x check-flat-timing check-targets check-scan \
  check-bridge-reset check-reset-x-case check-flat-timing-case check-targets-case check-scan-own check-scan-case \
  check-bridge-reset-case check-bridge-publish check-bridge-publish-case

# Four-state outputs after reset, on the RTL of both levels
check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --work $(CHECKS_WORK)/reset_x

# Registers without reset in the register bridge that sample a reset register, on the RTL
check-bridge-reset:
	$(PYTHON) scripts/check_bridge_reset.py --work $(CHECKS_WORK)/bridge_reset

# Each half of the bridge never loads its request or response at an edge where its toggle
# flips, by k-induction
BRIDGE_PROOF = tests/formal/bridge
bridge_proof = mkdir -p $(2) && for half in csr sequencer; do \
	  sed 's\#^dbf_\(.*\)\.sv\#$(abspath $(1))/dbf_\1.sv\#; s\#^\([a-z_]*_publish\.sv\)\#$(abspath $(BRIDGE_PROOF))/\1\#' \
	    $(BRIDGE_PROOF)/$${half}_publish.sby > $(2)/$${half}_publish.sby && \
	  (cd $(2) && sby -f $${half}_publish.sby) || exit 1; \
	done
BRIDGE_RTL ?= rtl
check-bridge-publish:
	$(call bridge_proof,$(BRIDGE_RTL),$(CHECKS_WORK)/bridge_publish)

# Flat timing of the top and four lanes, both corners and modes
check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py --work $(CHECKS_WORK)/flat_timing \
	  --lane-results $(CHECK_LANE_LAYOUT) --top-results $(CHECK_TOP_LAYOUT)

# Targets that sign-off leaves out
# The clock skew across levels comes from the flat timing's last run.
check-targets:
	openroad -python -exit scripts/check_targets.py --work $(CHECKS_WORK)/targets \
	  --flat $(CHECKS_WORK)/flat_timing/flat_timing.json

# Scan shift through every chain of both levels
check-scan:
	$(PYTHON) scripts/check_scan.py --work $(CHECKS_WORK)/scan \
	  --lane-results $(CHECK_LANE_LAYOUT) --top-results $(CHECK_TOP_LAYOUT)

# Run every check, then report each one
own-checks:
	@status=0; summary=""; \
	for target in check-reset-x check-bridge-reset check-bridge-publish check-flat-timing check-targets check-scan; do \
	  if $(MAKE) --no-print-directory $$target; then \
	    summary="$$summary\n  $$target PASS"; \
	  else \
	    summary="$$summary\n  $$target FAIL"; status=1; \
	  fi; \
	done; \
	echo -e "own checks:$$summary"; \
	if [ $$status -eq 0 ]; then echo "own checks: PASS"; else echo "own checks: FAIL"; fi; \
	exit $$status

# Run a check on a bad input, which it must refuse with the given line
# $(call expect_failure,NAME,COMMAND,LINE)
define expect_failure
	@mkdir -p $(CHECKS_WORK)
	@echo "$(1): running on a bad input"
	@set -o pipefail; if $(2) 2>&1 | tee $(CHECKS_WORK)/$(1).log; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -q -E -- '$(3)' $(CHECKS_WORK)/$(1).log || { echo "$(1): refused without the line '$(3)'"; exit 1; }
	@echo "$(1): refused as it must be"
endef

# A lane whose in_free has no reset value
check-reset-x-case:
	$(call expect_failure,check-reset-x-case,\
	  $(PYTHON) scripts/check_reset_x.py --level dbf_lane --patch tests/cases/checks/reset_x_in_free.patch \
	  --work $(CHECKS_WORK)/reset_x_case,in_free +[01x]+ +FAIL)

# A request toggle that flips at the edge where its request loads
check-bridge-reset-case:
	$(call expect_failure,check-bridge-reset-case,\
	  $(PYTHON) scripts/check_bridge_reset.py --patch tests/cases/checks/bridge_reset_same_edge.patch \
	  --work $(CHECKS_WORK)/bridge_reset_case,u_csr.u_side.toggle .* beyond its reason  FAIL)

# A response that loads at the edge where the acknowledge toggle flips
check-bridge-publish-case:
	@rm -rf $(CHECKS_WORK)/bridge_publish_case && mkdir -p $(CHECKS_WORK)/bridge_publish_case
	cp -r rtl $(CHECKS_WORK)/bridge_publish_case/rtl
	patch -p1 -d $(CHECKS_WORK)/bridge_publish_case -i $(abspath tests/cases/checks/bridge_response_at_flip.patch)
	$(call expect_failure,check-bridge-publish-case,\
	  $(call bridge_proof,$(CHECKS_WORK)/bridge_publish_case/rtl,$(CHECKS_WORK)/bridge_publish_case/proof),sequencer_publish.*DONE .FAIL)

# Top constraints that leave no time for the lane crossings
check-flat-timing-case:
	$(call expect_failure,check-flat-timing-case,\
	  $(PYTHON) scripts/check_flat_timing.py --top-sdc tests/cases/checks/flat_timing_uncertainty.sdc \
	  --lane-results $(CHECK_LANE_LAYOUT) --top-results $(CHECK_TOP_LAYOUT) \
	  --corners slow --modes func --work $(CHECKS_WORK)/flat_timing_case,^  in_.* FAIL$$)

# Sign-off reports whose IR drops add up to more than the limit
check-targets-case:
	$(call expect_failure,check-targets-case,\
	  openroad -python -exit scripts/check_targets.py --signoff tests/cases/checks/ir_drop \
	  --work $(CHECKS_WORK)/targets_case --flat $(CHECKS_WORK)/flat_timing/flat_timing.json,^FAIL  IR drop sum)

# Eight short chains of known length, which must pass
check-scan-own:
	$(PYTHON) scripts/check_scan.py --netlist tests/cases/checks/scan_chains.v --top scan_chains \
	  --work $(CHECKS_WORK)/scan_own

# The same chains with one flip-flop's scan enable tied low
check-scan-case:
	$(call expect_failure,check-scan-case,\
	  $(PYTHON) scripts/check_scan.py --netlist tests/cases/checks/scan_chains_broken.v --top scan_chains \
	  --work $(CHECKS_WORK)/scan_case,chain 5: .* FAIL)

# Every bad input, and the own scan netlist
own-checks-cases: check-reset-x-case check-bridge-reset-case check-bridge-publish-case check-flat-timing-case check-targets-case check-scan-own \
  check-scan-case

# Grouper against its release 1.0 form, by k-induction
GROUPER_PROOF = tests/formal/grouper
.PHONY: check-grouper check-grouper-case
check-grouper:
	@mkdir -p $(CHECKS_WORK)/grouper
	sed 's#^dbf_grouper.sv#$(abspath rtl/dbf_grouper.sv)#; s#^\([a-z]*\.sv\)#$(abspath $(GROUPER_PROOF))/\1#' \
	  $(GROUPER_PROOF)/grouper.sby > $(CHECKS_WORK)/grouper/grouper.sby
	sby -f $(CHECKS_WORK)/grouper/grouper.sby

# A restart flag that leaves reset clear
check-grouper-case:
	@mkdir -p $(CHECKS_WORK)/grouper_case
	sed "s/restart_magnitude <= 1'b1;/restart_magnitude <= 1'b0;/" rtl/dbf_grouper.sv > $(CHECKS_WORK)/grouper_case/dbf_grouper.sv
	sed 's#^dbf_grouper.sv#$(abspath $(CHECKS_WORK))/grouper_case/dbf_grouper.sv#; s#^\([a-z]*\.sv\)#$(abspath $(GROUPER_PROOF))/\1#' \
	  $(GROUPER_PROOF)/grouper.sby > $(CHECKS_WORK)/grouper_case/grouper.sby
	$(call expect_failure,check-grouper-case,sby -f $(CHECKS_WORK)/grouper_case/grouper.sby,DONE .FAIL)
