include = "signoff/cadc_top_l4.limits.toml"
design = "designs/cadc_top_l4.json"
patience = 10

[files]
synth = "build/cadc_top/results/ihp-sg13g2/cadc_top/l4/1_2_yosys.v"
odb = "build/cadc_top/results/ihp-sg13g2/cadc_top/l4_eco/6_final.odb"
gds = "build/cadc_top/results/ihp-sg13g2/cadc_top/l4_eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cadc_tile"
lef = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/cadc_tile.lef"
gds = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/6_final.gds"
lib = { slow = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/cadc_tile_slow.lib", typical = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/cadc_tile_typ.lib", fast = "build/cadc_tile/results/ihp-sg13g2/cadc_tile/l4/cadc_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cadc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cadc_top.shift.sdc"]

# Resets
# The tiles take the raw resets and synchronize them themselves, which the tile's
# own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile0.rst_n", "u_tile1.rst_n", "u_tile2.rst_n", "u_tile3.rst_n", "u_tile0.ring_rst_n", "u_tile1.ring_rst_n", "u_tile2.ring_rst_n", "u_tile3.ring_rst_n"]
modes = ["func"]
reason = "raw resets into the tiles, each released through the tile's own two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets from the pins, released through two-stage synchronizers in each level"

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

# Ports and modes that the specification's limits leave out: the raw resets,
# the scan ports in func and the functional buses in shift. Drivers and loads
# as for the other ports of the same kind.
[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "col_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "row_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20

# Crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["core_init", "u_ring_core.acc_ack", "u_ring_core.cfg_ack", "u_ring_core.cfg_need", "u_ring_core.clr_ack", "u_ring_ctrl.acc_req", "u_ring_ctrl.cfg_req", "u_ring_ctrl.clr_req", "u_row_ctrl.core_ready", "u_row_ctrl.early_sample", "u_row_ctrl.long_row", "u_row_ctrl.short_row", "u_row_ctrl.back_to_back"]
reason = "handshake requests and acknowledges, and status levels, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.cfg_data", "u_ring_ctrl.acc_write", "u_ring_ctrl.acc_wdata", "u_ring_ctrl.acc_addr", "u_ring_ctrl.clr_flags", "u_ring_core.acc_rdata"]
reason = "held data of the configuration, access and flag-clear handshakes, captured only while the synchronized request is high and the acknowledge low, and for read data while the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs, held by the tester while scan_en is low; they reach only deselected scan data pins"

