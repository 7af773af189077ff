# Lenham-DBP top level, 1.2 GHz speed grade (lenham_dbp_1g2): the limits that the specification
# fixes, as for lenham_dbp with the clock of the mesh's next speed bin.
# Clock, uncertainty, port budgets, routing layers, IR drop, cell ceiling and the
# bench goals on latency, throughput and memory-test time.

kind = "block"
kit = "asap7"
cells = 28000   # ceiling: twice the top level's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.0   # static drop per rail in the top grid: 2% of the 3% (1% is the bank's)

[routing]
top_layer = "M7"          # the top routes signals up to M7
top_supply_layer = "M9"   # M8 and M9 carry power

# The mesh clock is the only clock: 1.2 GHz in function and memory test, 100 MHz in scan shift.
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

# Port budgets stay in picoseconds as at 1.1 GHz.

# Home-node request and notice inputs (south edge).
[[timing.port]]
name = ["req_valid", "req_addr", "req_pc", "req_tag", "ntc_valid", "ntc_evict", "ntc_addr", "ntc_pc", "ntc_idx"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.410]

# Prediction outputs (south edge).
[[timing.port]]
name = ["pred_valid", "pred_tag", "pred_code"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.360]

# AHB-Lite register port (north edge): the crossbar stop is across the tile.
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Prediction latency, acceptance to prediction, in every bench run.
[[goal]]
figure = "bench_max_pred_latency_cycles"
max = 10

# Throughput: one request and one notice per cycle, addresses spread over the banks (workload run).
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ntc_per_kcycle"
min = 1000

# Memory BIST of all 20 macros, at speed, within the boot self-test budget.
[[goal]]
figure = "bench_max_mbist_cycles"
max = 20000

# Outline: the speed grade takes the same slot in the tile as lenham_dbp, 183.168 x 255.96 um;
# the bounds on width and height lie less than a site and a row above it.
[[goal]]
figure = "die_area_um2"
max = 47180

[[goal]]
figure = "die_width_um"
max = 183.17

[[goal]]
figure = "die_height_um"
max = 255.97
