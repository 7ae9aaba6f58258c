# Scheldt-DBF lane (dbf_lane): the implementation's part
include = ["signoff/dbf_lane.limits.toml", "signoff/cells.toml"]
design = "designs/dbf_lane.json"

# Equivalence, gate simulation and the decks take long at 45,000 cells
patience = 4

[vars]
# The signed-off layout is the variant repaired three times after routing; synthesis
# stays in base.
lane = "build/dbf_lane/results/ihp-sg13g2/dbf_lane/repair3"
lane_synth = "build/dbf_lane/results/ihp-sg13g2/dbf_lane/base"
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

# DRC's extra rules
# A release over 10,000 cells leaves the kit's extra rules out; on the first
# routed lane they alone ran over 80 minutes. The main deck runs in full.
[decks]
extra_rules = false

[files]
synth = "$lane_synth/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dbf_lane.sdc"]
vars = { LANE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dbf_lane.sdc"]
vars = { LANE_MODE = "shift" }

# Port budgets
# Each crossing to a spine register at the top has one period, and the top
# takes 60% of it. Every lane port's outside delay is therefore 0.6 periods at
# its longest and 0 at its shortest.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.208]
output_ns = [0.0, 5.208]

[[timing.port]]
name = "tab_*"
modes = ["func"]
input_ns = [0.0, 5.208]
output_ns = [0.0, 5.208]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.208]
output_ns = [0.0, 5.208]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.208]
output_ns = [0.0, 5.208]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# SRAMs
# The kit's own views: the platform's copy of the 512x64 Liberty gives A_DOUT
# a capacitance limit of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the lane's reset synchronizer, so rst_n reaches every register directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's reset, synchronized again by the lane's own dbf_reset_sync"

# Scan
# The flow swaps every flip-flop for its scan twin and stitches eight chains
# by place. Functional mode holds scan_en low, which takes the scan data pins
# out of every path.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low, and the flow swaps in scan flip-flops and stitches the chains"
