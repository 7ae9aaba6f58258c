# Cell Liberty of every corner: the kit's release of the IHP SG13G2
# standard cells (revision 0.1.4 of 4 November 2025), in place of the
# platform's copy (revision 0.1.3). The SRAM views come from the kit as well
# (each level's [vars] sram). This file is the one place where the cell
# Liberty is named: the flow, the views and the own checks read these same
# files through flow/common/cells.mk and scripts/cell_libs.py.

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
