# Scheldt-DBF top level

include = ["signoff/dbf.limits.toml", "signoff/cells.toml"]
design = "designs/dbf.json"
related_clocks = [["clk", "clk_csr"]]

[vars]
# The signed-off top is the variant repaired twice after routing and changed
# once more on its extracted clock leaves (eco), on its early gated
# branches (skew), on the hold-repair cells of its near-critical setup
# paths (setup) and on the antenna diodes at the lanes' edges (antenna);
# synthesis stays in base. The lane's views and GDS are those of its
# signed-off layout, which make lane-routed-views puts in build/dbf_lane/views.
lane = "build/dbf_lane/views"
top = "build/dbf/results/ihp-sg13g2/dbf/antenna"
top_synth = "build/dbf/results/ihp-sg13g2/dbf/base"
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"

# DRC's extra rules
# A release over 10,000 cells leaves the kit's extra rules out; on the first
# routed lane they alone ran over 80 minutes. The main deck runs in full.
[decks]
extra_rules = false

[files]
synth = "$top_synth/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf.sdc"]
vars = { DBF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dbf.sdc"]
vars = { DBF_MODE = "shift" }

# The hardened lane, placed four times
[[macro]]
name = "dbf_lane"
lef = "$lane/dbf_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/dbf_lane_slow.lib", typical = "$lane/dbf_lane_typ.lib", fast = "$lane/dbf_lane_fast.lib" }

# The SRAMs inside each lane, by the kit's own views as in the lane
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

# Scan ports, which the specification gives no budget
# The tester gets a fifth of the clock period each way, as in the SDC.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Stream and register ports in shift mode keep their functional budgets
[[timing.port]]
name = "cube_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "pc_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0, "u_lane0/scan_in*" = 0 }
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low and passes scan_in straight to the first lane's; the flow puts the top's registers of each chain ahead of the lanes, so u_lane0's scan inputs are rewired, and with scan_en low the lane reads none of them"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]", "csr_rdata[22]", "csr_rdata[25]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always 0; no register has bits above 15 but ID (0x0DBF0001), whose bits 22, 25 and 28 to 31 are 0"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]",
  "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
  "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "accesses are whole words, so address bits 1:0 are ignored; no writable register or table entry is wider than 16 bits"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch ahead of the clk_csr segment of chain 7, open while clk is low, reset tied high"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_csr_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so both resets reach their registers directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released through dbf_reset_sync on clk, and again inside each lane"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
modes = ["func"]
reason = "released through dbf_reset_sync on clk_csr"
