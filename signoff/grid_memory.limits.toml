# Grid memory top: the specification's limits for the block

kind = "block"
kit = "asap7"

# ceiling at twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# static IR drop share of the 3% rail budget
ir_drop_pct = 2.2

[routing]
# the top routes signals to M7, M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# bound on the fabric and core crossings and the asynchronous resets
max_delay_ns = 0.8889

# core clock in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# core clock during scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# fabric clock in functional mode
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

# fabric clock during scan shift
[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# grid-in stream, west edge
[[timing.port]]
name = "grid_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# grid-out stream, east edge
[[timing.port]]
name = "grid_out_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AHB-Lite control port on the fabric clock, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# drive and load at every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# level-0 sweep, both colors, without halo stalls
[[goal]]
figure = "bench_max_sweep_cycles"
max = 1100

# remote read from the request register to the read register
[[goal]]
figure = "bench_max_remote_read_cycles"
max = 10

# equal latency from every bank
[[goal]]
figure = "bench_max_remote_read_spread_cycles"
max = 0

# die from the partitions' outlines, channels of at most 12 um and the margins
[[goal]]
figure = "die_area_um2"
max = 98300
