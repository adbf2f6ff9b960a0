# Top level of the four-lane form: port registers, sixteen SRAM banks with their feeders, the ring controller and four tiles.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Row time of the specification, 2,048/L + 16 cycles for L lanes a tile (528 at four lanes)
[[goal]]
figure = "row_cycles_over_specification"
value = "bench_row_cycles - (2048 / bench_lanes + 16)"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# The four-lane form, as the bench reports it from the size package that the design is built from
[[goal]]
figure = "bench_lanes"
min = 4
max = 4
