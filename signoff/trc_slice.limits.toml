# trc_slice: the port slice, hardened once and placed four times in trc_top
kind = "block"
kit = "asap7"

# ceiling: twice the planned 24,000 cells
cells = 48000

# static drop at the workload's own power: 3% at 1.25 times power is 2.4% at 1.0 times,
# shared as 2.0% for the top's grid and 0.4% inside the slice
[limits]
ir_drop_pct = 0.4

# slices route and carry power on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# the slice's shift phase, on the same clock port
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline set at RTL freeze: 76.464 x 123.120 um, 56% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 9415
