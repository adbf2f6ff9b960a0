include = "signoff/cadc_tile.limits.toml"
design = "designs/cadc_tile.json"
patience = 4

[files]
synth = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/base/1_2_yosys.v"
odb = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/base/6_final.odb"
gds = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/base/6_final.gds"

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
