# Lenham-DBP bank partition, wide-slot derivative (dbp_bank_wide, four copies): the limits that
# the specification fixes, as for dbp_bank at 1.1 GHz.
# Port budgets are the project's own split of the top level's and are not fixed here.

kind = "block"
kit = "asap7"
cells = 44000   # ceiling: twice the partition's estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0   # static drop per rail inside the bank: 1% of the 3% (2% is the top grid's)

[routing]
top_layer = "M6"          # partitions route M1 to M6
top_supply_layer = "M6"   # the top reaches the partition's grid from M7 to M9

[power]
macro_mw.fakeram_256x64 = 3.0       # per 256x64 single-port macro, the whole macro power
macro_mw.fakeregfile_128x64 = 2.0   # per 128x64 two-port macro, the whole macro power

[[timing.clock]]
name = ["mesh_clk"]
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name = ["mesh_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline: two banks stack in the 180 um slot at about 86.4 um each. At 52% the routed cells,
# taps, spares and macros need about 10,490 um2; the bound, about 122.6 x 86.4 um, leaves about
# 1% for repair in the wider bank.
[[goal]]
figure = "die_area_um2"
max = 10600
