# Lenham-DBP bank partition, 1.2 GHz speed grade (dbp_bank_1g2, four copies): the limits that
# the specification fixes, as for dbp_bank with the clock of the mesh's next speed bin.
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
# 3 mW and 2 mW at 1.1 GHz, scaled by 1.2/1.1 and rounded up
macro_mw.fakeram_256x64 = 3.3       # per 256x64 single-port macro, the whole macro power
macro_mw.fakeregfile_128x64 = 2.2   # per 128x64 two-port macro, the whole macro power

[[timing.clock]]
name = ["mesh_clk"]
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name = ["mesh_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline: the speed grade takes the same slot in the tile as dbp_bank, 82.296 x 126.36 um;
# the bounds on width and height lie less than a site and a row above it.
[[goal]]
figure = "die_area_um2"
max = 10470

[[goal]]
figure = "die_width_um"
max = 82.30

[[goal]]
figure = "die_height_um"
max = 126.37
