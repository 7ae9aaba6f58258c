# Scheldt-DBF top level (dbf): distributor, merger, frame sequencer, AXI4-Lite registers, four lanes
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 17.360
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "cube_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "pc_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_range_bin_cycles"
max = 512

# Outline fixed at RTL freeze: 3,807.84 x 2,986.20 um (aspect 1.275), from
# lanes at 56% utilization, channels of 37.80 um and spines of 220 and 260 um
[[goal]]
figure = "die_area_um2"
max = 11371000
