# Lane port budgets

BUDGETS_WORK ?= build/checks/budgets

.PHONY: budgets check-budgets check-budgets-case

# Write the lane budget table from the lane constraints
budgets:
	$(PYTHON) scripts/gen_budgets.py --work $(BUDGETS_WORK)

# The committed table must match a fresh one
check-budgets:
	$(PYTHON) scripts/gen_budgets.py --work $(BUDGETS_WORK) --check doc/generated/lane_budgets.rst

# Run a check on a bad input, which it must refuse with the given line
# $(call budgets_expect_failure,NAME,COMMAND,LINE)
define budgets_expect_failure
	@mkdir -p $(BUDGETS_WORK)
	@echo "$(1): running on a bad input"
	@set -o pipefail; if $(2) 2>&1 | tee $(BUDGETS_WORK)/$(1).log; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -q -E -- '$(3)' $(BUDGETS_WORK)/$(1).log || { echo "$(1): refused without the line '$(3)'"; exit 1; }
	@echo "$(1): refused as it must be"
endef

# A table whose in_data share is 3.122 ns instead of 3.222 ns
check-budgets-case:
	$(call budgets_expect_failure,check-budgets-case,\
	  $(PYTHON) scripts/gen_budgets.py --work $(BUDGETS_WORK)/case \
	  --check tests/cases/budgets/lane_budgets_in_data.rst,^budgets: .* differs from a fresh table)
