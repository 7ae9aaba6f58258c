#!/usr/bin/env python3
"""Cell Liberty of each corner, as signoff/cells.toml names it.

signoff/cells.toml is the one place where the standard-cell Liberty is named.
Sign-off reads it as [[corner]] entries; the flow (flow/common/cells.mk), the
views and the own checks read the same files through this module.

    python3 scripts/cell_libs.py slow        # prints the slow corner's file
    from cell_libs import cell_lib; cell_lib("fast")

A role that the file does not name, an unset PDK_ROOT or a missing file is an
error, never a fallback to another copy.
"""

import os
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS_TOML = ROOT / "signoff/cells.toml"
# The flow's short corner names and the roles of signoff/cells.toml
ROLES = {"slow": "slow", "typ": "typical", "typical": "typical", "fast": "fast"}


def cell_lib(corner: str) -> Path:
    if corner not in ROLES:
        raise SystemExit(f"cell_libs: unknown corner '{corner}'")
    if not os.environ.get("PDK_ROOT"):
        raise SystemExit("cell_libs: PDK_ROOT is not set")
    with open(CELLS_TOML, "rb") as handle:
        corners = tomllib.load(handle).get("corner", [])
    found = [c for c in corners if c.get("role") == ROLES[corner]]
    if len(found) != 1 or "lib" not in found[0]:
        raise SystemExit(f"cell_libs: {CELLS_TOML} names {len(found)} corners of role {ROLES[corner]} with a lib")
    path = Path(os.path.expandvars(found[0]["lib"]))
    if "$" in str(path) or not path.is_file():
        raise SystemExit(f"cell_libs: {path} is not a file")
    return path


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: cell_libs.py slow|typ|fast")
    print(cell_lib(sys.argv[1]))
