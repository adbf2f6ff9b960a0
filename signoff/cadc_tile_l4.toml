include = "signoff/cadc_tile_l4.limits.toml"
design = "designs/cadc_tile_l4.json"
patience = 4

[files]
synth = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/1_2_yosys.v"
odb = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/6_final.odb"
gds = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/6_final.gds"

# The bench tests the tile where it stands, so the top's banks are simulated too
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cadc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cadc_tile.shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets from the top's pins, released through the tile's own two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the raw resets reach the flip-flops in shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# Port budgets of the tile, derived from the top's in the plan (Timing budgets)
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"
load_ff = 10

[[timing.port]]
name = "col_*"
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "row_in_*"
input_ns = [0.05, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "row_out_*"
output_ns = [-0.2, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "coef_valid*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "coef_word*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "coef_credit*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "coef_busy*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "wb_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pix_*"
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
input_ns = [0.1, 25.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.6, 25.6]
driver = "sg13g2_buf_2"
load_ff = 20

# In func the four core chains' ports are timed as the row hop, and the
# ring chain's as the ring
[[timing.port]]
name = "scan_in[4]"
input_ns = [0.1, 25.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out[4]"
output_ns = [-0.6, 25.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.05, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.2, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.05, 25.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.2, 25.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10
