# Cell Liberty of each corner
# signoff/cells.toml names the files, for sign-off and for every step here:
# synthesis, placement, the tree, the repairs, the views and the own checks.
# They are read from it every time, whatever the environment holds, and a
# missing entry or file stops make.

CELLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
override CELL_LIB_SLOW := $(shell python3 $(CELLS_ROOT)/scripts/cell_libs.py slow)
override CELL_LIB_TYP := $(shell python3 $(CELLS_ROOT)/scripts/cell_libs.py typ)
override CELL_LIB_FAST := $(shell python3 $(CELLS_ROOT)/scripts/cell_libs.py fast)
ifeq ($(and $(CELL_LIB_SLOW),$(CELL_LIB_TYP),$(CELL_LIB_FAST)),)
$(error the cell Liberty of signoff/cells.toml was not found; see scripts/cell_libs.py)
endif
export CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST

# The files that name them and the files themselves, for the stages' input hashes
CELL_SETTINGS = signoff/cells.toml flow/common/cells.mk scripts/cell_libs.py \
  $(CELL_LIB_SLOW) $(CELL_LIB_TYP) $(CELL_LIB_FAST)
