# Calibration tile of the four-lane form, hardened four times in its top.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# The four-lane form, as the bench reports it from the size package that the design is built from
[[goal]]
figure = "bench_lanes"
min = 4
max = 4
