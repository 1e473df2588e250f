# compact outline: the egress queue manager at 1.0 GHz on the updated kit, in
# the chip's smaller slot, about 65% starting utilization
kind = "block"
kit = "asap7"
cells = 104000                      # twice the planned 52,000 placed cells

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # m8 and m9 carry power only

# macro power for the drop analysis, each macro taken as accessed
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_128x64 = 1.2

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# apb clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# crossbar streams, across the die
[[timing.port]]
name = "xb_credit*"
modes = ["func"]
output_ns = [0.0, 0.5]
[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 0.55]

# egress stream, the pcs abuts
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_accepted_per_cell_time"
min = 4.0
[[goal]]
figure = "bench_sent_per_cell_time"
min = 1.0
[[goal]]
figure = "bench_empty_latency_cycles"
max = 16

# the chip's slot: 227.448 x 174.960 um, not rotated
[[goal]]
figure = "die_area_um2"
min = 39793
max = 39795
[[goal]]
figure = "die_width_um"
min = 227.447
max = 227.449
[[goal]]
figure = "die_height_um"
min = 174.959
max = 174.961

# standard-cell area no more than release 1.1's updated-kit database
[[goal]]
figure = "cell_area_um2"
max = 13500

# hold margin for flat chip timing, which reads hold inside a block 4 to 6 ps
# worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.006
