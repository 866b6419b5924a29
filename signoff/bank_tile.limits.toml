# Bank tile: the specification's limits for the hardened partition

kind = "block"
kit = "asap7"

# ceiling at twice the planned 20,000 cells
cells = 40000

[limits]
# static IR drop share of the 3% rail budget
ir_drop_pct = 0.8

[routing]
# partitions route M1 to M6
top_layer = "M6"
top_supply_layer = "M6"

[power]
# analysis figure per 256x128 macro at full access rate
macro_mw.fakeram_256x128 = 1.6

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

# outline at the 52% starting utilization: 141.120 x 127.104 um
[[goal]]
figure = "die_area_um2"
max = 18000
