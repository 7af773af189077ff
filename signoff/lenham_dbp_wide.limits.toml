# Lenham-DBP top level, wide-slot derivative (lenham_dbp_wide): the limits that the specification
# fixes, as for lenham_dbp at 1.1 GHz, in the derivative's tile slot.
# Clock, uncertainty, port budgets, routing layers, IR drop, cell ceiling, the
# bench goals on latency, throughput and memory-test time, and the slot.

kind = "block"
kit = "asap7"
cells = 28000   # ceiling: twice the top level's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.0   # static drop per rail in the top grid: 2% of the 3% (1% is the bank's)

[routing]
top_layer = "M7"          # the top routes signals up to M7
top_supply_layer = "M9"   # M8 and M9 carry power

# The mesh clock is the only clock: 1.1 GHz in function and memory test, 100 MHz in scan shift.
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

# Slot: the derivative's tile leaves the predictor at most 270.0 um of width and 180.0 um of
# height, and the block takes no more area than lenham_dbp's bound.
[[goal]]
figure = "die_width_um"
max = 270.0

[[goal]]
figure = "die_height_um"
max = 180.0

[[goal]]
figure = "die_area_um2"
max = 47180
