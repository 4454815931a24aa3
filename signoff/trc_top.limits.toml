# trc_top: four trc_slice partitions and the shared logic
kind = "block"
kit = "asap7"

# ceiling: twice the top's own planned 16,000 cells
cells = 32000

# static drop at the workload's own power: 3% at 1.25 times power is 2.4% at 1.0 times,
# shared as 2.0% for the top's grid and 0.4% inside the slice
[limits]
ir_drop_pct = 2.0

# signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# register port, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# test clock, shift mode only
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# four shift phases made from test_clk, a quarter period apart
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# flit header descriptors, south edge
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [0.0, 0.45]

# VC occupancy and credit stall, south edge
[[timing.port]]
name = "vc*"
modes = ["func"]
input_ns = [0.0, 0.5]

# root flags to the crossbar allocator, north edge
[[timing.port]]
name = "root*"
modes = ["func"]
output_ns = [0.0, 0.55]

# export stream to the telemetry collector, east edge; exp_ready has the stream's budget too
[[timing.port]]
name = "exp*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register port on reg_clk, east edge
[[timing.port]]
name = "csr*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port and clock: neighbour's driver and wire load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained rate: one header per port per cycle
[[goal]]
figure = "bench_headers_per_cycle"
min = 4.0

# export stream: one 128-bit record per two cycles
[[goal]]
figure = "bench_export_records_per_cycle"
min = 0.5

# outline set at RTL freeze: 400 x 150 um, the four slices in a row on the south edge
# and the record and log SRAMs at the east end, on the 50 um bump grid
[[goal]]
figure = "die_area_um2"
max = 60000
