# Sardine-BIN partition settings that every build of it shares

# Modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/sdc/bin_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bin_partition.sdc"]

# Port budgets, split from the top's as the partition's SDC derives them:
# the links carry the top's 4.5 ns plus 1.2 ns of the top's wire, the buses
# registered at both ends take half the period on each side.
[[timing.port]]
name = ["part_id*"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ev_*", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 10.0

# SRAM views from the memory set-up (make mem), the same that the flow reads
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/mem/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "build/mem/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "build/mem/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/mem/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/mem/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/mem/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/mem/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/mem/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/mem/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/mem/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop at the floorplan, and the scan stage stitches one chain per clock domain from scan_in to scan_out and joins the clock gates' test enables to test_mode; the RTL ties scan_out low"

# Constant record bits on the crossbar port
[[allow]]
what = "constant_output"
names = ["xo_data[31]"]
reason = "record bit 31 is the valid flag, which only the packer clears in the padding of a partial line, so every record that leaves the voxelizer carries a 1"

[[allow]]
what = "constant_output"
names = ["xo_data[30]"]
reason = "top bit of the tile field, which stays below 64 because at 64 buckets a quarter holds 32 axial voxels in four tile layers of eight"

[[allow]]
what = "constant_output"
names = ["xo_data[0]", "xo_data[1]", "xo_data[2]", "xo_data[3]", "xo_data[4]", "xo_data[5]",
         "xo_data[6]", "xo_data[7]", "xo_data[8]", "xo_data[9]", "xo_data[10]"]
reason = "record bits 10 to 0 are a zero field of the record format"

# Clock domain crossings inside the link FIFO. Synthesis names each source
# flop after the synchronizer input that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.read_gray"]
to = ["u_link_fifo.u_read_pointer_sync.chain"]
reason = "Gray-coded read pointer into det_clk through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.u_write_pointer_sync.d"]
reason = "Gray-coded write pointer into core_clk through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.u_core_alive_sync.d", "u_link_fifo.u_enable_sync.d"]
reason = "levels into det_clk that change once per reset or frame: core out of reset and link enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.u_clear_sync.d", "u_link_fifo.u_closed_sync.d"]
reason = "levels into core_clk that change once per reset or frame: FIFO open after the clear, and link closed"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.entry*"]
reason = "FIFO words are read only behind the synchronized write pointer"

# Resets and static inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "det_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "det_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds both resets inactive through shift"

# Supply feed points for the drop, where the top's TopMetal2 strap pairs
# (8 um wide, 151.2 um apart, VSS 28 um above VDD) cross the partition's
# TopMetal1 straps, at the phase that u_part0 sees. Power comes from the
# bench's workload run. Written by scripts/partition_feed_points.py.
[power]
sources.VDD = [
    ["TopMetal1", 61.48, 102.04], ["TopMetal1", 137.08, 102.04], ["TopMetal1", 212.68, 102.04], ["TopMetal1", 288.28, 102.04],
    ["TopMetal1", 363.88, 102.04], ["TopMetal1", 439.48, 102.04], ["TopMetal1", 515.08, 102.04], ["TopMetal1", 590.68, 102.04],
    ["TopMetal1", 666.28, 102.04], ["TopMetal1", 741.88, 102.04], ["TopMetal1", 817.48, 102.04], ["TopMetal1", 893.08, 102.04],
    ["TopMetal1", 968.68, 102.04], ["TopMetal1", 1044.28, 102.04], ["TopMetal1", 1119.88, 102.04], ["TopMetal1", 1195.48, 102.04],
    ["TopMetal1", 1271.08, 102.04], ["TopMetal1", 1346.68, 102.04], ["TopMetal1", 61.48, 253.24], ["TopMetal1", 137.08, 253.24],
    ["TopMetal1", 212.68, 253.24], ["TopMetal1", 288.28, 253.24], ["TopMetal1", 363.88, 253.24], ["TopMetal1", 439.48, 253.24],
    ["TopMetal1", 515.08, 253.24], ["TopMetal1", 590.68, 253.24], ["TopMetal1", 666.28, 253.24], ["TopMetal1", 741.88, 253.24],
    ["TopMetal1", 817.48, 253.24], ["TopMetal1", 893.08, 253.24], ["TopMetal1", 968.68, 253.24], ["TopMetal1", 1044.28, 253.24],
    ["TopMetal1", 1119.88, 253.24], ["TopMetal1", 1195.48, 253.24], ["TopMetal1", 1271.08, 253.24], ["TopMetal1", 1346.68, 253.24],
    ["TopMetal1", 61.48, 404.44], ["TopMetal1", 137.08, 404.44], ["TopMetal1", 212.68, 404.44], ["TopMetal1", 288.28, 404.44],
    ["TopMetal1", 363.88, 404.44], ["TopMetal1", 439.48, 404.44], ["TopMetal1", 515.08, 404.44], ["TopMetal1", 590.68, 404.44],
    ["TopMetal1", 666.28, 404.44], ["TopMetal1", 741.88, 404.44], ["TopMetal1", 817.48, 404.44], ["TopMetal1", 893.08, 404.44],
    ["TopMetal1", 968.68, 404.44], ["TopMetal1", 1044.28, 404.44], ["TopMetal1", 1119.88, 404.44], ["TopMetal1", 1195.48, 404.44],
    ["TopMetal1", 1271.08, 404.44], ["TopMetal1", 1346.68, 404.44], ["TopMetal1", 61.48, 555.64], ["TopMetal1", 137.08, 555.64],
    ["TopMetal1", 212.68, 555.64], ["TopMetal1", 288.28, 555.64], ["TopMetal1", 363.88, 555.64], ["TopMetal1", 439.48, 555.64],
    ["TopMetal1", 515.08, 555.64], ["TopMetal1", 590.68, 555.64], ["TopMetal1", 666.28, 555.64], ["TopMetal1", 741.88, 555.64],
    ["TopMetal1", 817.48, 555.64], ["TopMetal1", 893.08, 555.64], ["TopMetal1", 968.68, 555.64], ["TopMetal1", 1044.28, 555.64],
    ["TopMetal1", 1119.88, 555.64], ["TopMetal1", 1195.48, 555.64], ["TopMetal1", 1271.08, 555.64], ["TopMetal1", 1346.68, 555.64],
    ["TopMetal1", 61.48, 706.84], ["TopMetal1", 137.08, 706.84], ["TopMetal1", 212.68, 706.84], ["TopMetal1", 288.28, 706.84],
    ["TopMetal1", 363.88, 706.84], ["TopMetal1", 439.48, 706.84], ["TopMetal1", 515.08, 706.84], ["TopMetal1", 590.68, 706.84],
    ["TopMetal1", 666.28, 706.84], ["TopMetal1", 741.88, 706.84], ["TopMetal1", 817.48, 706.84], ["TopMetal1", 893.08, 706.84],
    ["TopMetal1", 968.68, 706.84], ["TopMetal1", 1044.28, 706.84], ["TopMetal1", 1119.88, 706.84], ["TopMetal1", 1195.48, 706.84],
    ["TopMetal1", 1271.08, 706.84], ["TopMetal1", 1346.68, 706.84], ["TopMetal1", 61.48, 858.04], ["TopMetal1", 137.08, 858.04],
    ["TopMetal1", 212.68, 858.04], ["TopMetal1", 288.28, 858.04], ["TopMetal1", 363.88, 858.04], ["TopMetal1", 439.48, 858.04],
    ["TopMetal1", 515.08, 858.04], ["TopMetal1", 590.68, 858.04], ["TopMetal1", 666.28, 858.04], ["TopMetal1", 741.88, 858.04],
    ["TopMetal1", 817.48, 858.04], ["TopMetal1", 893.08, 858.04], ["TopMetal1", 968.68, 858.04], ["TopMetal1", 1044.28, 858.04],
    ["TopMetal1", 1119.88, 858.04], ["TopMetal1", 1195.48, 858.04], ["TopMetal1", 1271.08, 858.04], ["TopMetal1", 1346.68, 858.04],
    ["TopMetal1", 61.48, 1009.24], ["TopMetal1", 137.08, 1009.24], ["TopMetal1", 212.68, 1009.24], ["TopMetal1", 288.28, 1009.24],
    ["TopMetal1", 363.88, 1009.24], ["TopMetal1", 439.48, 1009.24], ["TopMetal1", 515.08, 1009.24], ["TopMetal1", 590.68, 1009.24],
    ["TopMetal1", 666.28, 1009.24], ["TopMetal1", 741.88, 1009.24], ["TopMetal1", 817.48, 1009.24], ["TopMetal1", 893.08, 1009.24],
    ["TopMetal1", 968.68, 1009.24], ["TopMetal1", 1044.28, 1009.24], ["TopMetal1", 1119.88, 1009.24], ["TopMetal1", 1195.48, 1009.24],
    ["TopMetal1", 1271.08, 1009.24], ["TopMetal1", 1346.68, 1009.24], ["TopMetal1", 61.48, 1160.44], ["TopMetal1", 137.08, 1160.44],
    ["TopMetal1", 212.68, 1160.44], ["TopMetal1", 288.28, 1160.44], ["TopMetal1", 363.88, 1160.44], ["TopMetal1", 439.48, 1160.44],
    ["TopMetal1", 515.08, 1160.44], ["TopMetal1", 590.68, 1160.44], ["TopMetal1", 666.28, 1160.44], ["TopMetal1", 741.88, 1160.44],
    ["TopMetal1", 817.48, 1160.44], ["TopMetal1", 893.08, 1160.44], ["TopMetal1", 968.68, 1160.44], ["TopMetal1", 1044.28, 1160.44],
    ["TopMetal1", 1119.88, 1160.44], ["TopMetal1", 1195.48, 1160.44], ["TopMetal1", 1271.08, 1160.44], ["TopMetal1", 1346.68, 1160.44],
    ["TopMetal1", 61.48, 1311.64], ["TopMetal1", 137.08, 1311.64], ["TopMetal1", 212.68, 1311.64], ["TopMetal1", 288.28, 1311.64],
    ["TopMetal1", 363.88, 1311.64], ["TopMetal1", 439.48, 1311.64], ["TopMetal1", 515.08, 1311.64], ["TopMetal1", 590.68, 1311.64],
    ["TopMetal1", 666.28, 1311.64], ["TopMetal1", 741.88, 1311.64], ["TopMetal1", 817.48, 1311.64], ["TopMetal1", 893.08, 1311.64],
    ["TopMetal1", 968.68, 1311.64], ["TopMetal1", 1044.28, 1311.64], ["TopMetal1", 1119.88, 1311.64], ["TopMetal1", 1195.48, 1311.64],
    ["TopMetal1", 1271.08, 1311.64], ["TopMetal1", 1346.68, 1311.64],
]
sources.VSS = [
    ["TopMetal1", 23.68, 130.04], ["TopMetal1", 99.28, 130.04], ["TopMetal1", 174.88, 130.04], ["TopMetal1", 250.48, 130.04],
    ["TopMetal1", 326.08, 130.04], ["TopMetal1", 401.68, 130.04], ["TopMetal1", 477.28, 130.04], ["TopMetal1", 552.88, 130.04],
    ["TopMetal1", 628.48, 130.04], ["TopMetal1", 704.08, 130.04], ["TopMetal1", 779.68, 130.04], ["TopMetal1", 855.28, 130.04],
    ["TopMetal1", 930.88, 130.04], ["TopMetal1", 1006.48, 130.04], ["TopMetal1", 1082.08, 130.04], ["TopMetal1", 1157.68, 130.04],
    ["TopMetal1", 1233.28, 130.04], ["TopMetal1", 1308.88, 130.04], ["TopMetal1", 23.68, 281.24], ["TopMetal1", 99.28, 281.24],
    ["TopMetal1", 174.88, 281.24], ["TopMetal1", 250.48, 281.24], ["TopMetal1", 326.08, 281.24], ["TopMetal1", 401.68, 281.24],
    ["TopMetal1", 477.28, 281.24], ["TopMetal1", 552.88, 281.24], ["TopMetal1", 628.48, 281.24], ["TopMetal1", 704.08, 281.24],
    ["TopMetal1", 779.68, 281.24], ["TopMetal1", 855.28, 281.24], ["TopMetal1", 930.88, 281.24], ["TopMetal1", 1006.48, 281.24],
    ["TopMetal1", 1082.08, 281.24], ["TopMetal1", 1157.68, 281.24], ["TopMetal1", 1233.28, 281.24], ["TopMetal1", 1308.88, 281.24],
    ["TopMetal1", 23.68, 432.44], ["TopMetal1", 99.28, 432.44], ["TopMetal1", 174.88, 432.44], ["TopMetal1", 250.48, 432.44],
    ["TopMetal1", 326.08, 432.44], ["TopMetal1", 401.68, 432.44], ["TopMetal1", 477.28, 432.44], ["TopMetal1", 552.88, 432.44],
    ["TopMetal1", 628.48, 432.44], ["TopMetal1", 704.08, 432.44], ["TopMetal1", 779.68, 432.44], ["TopMetal1", 855.28, 432.44],
    ["TopMetal1", 930.88, 432.44], ["TopMetal1", 1006.48, 432.44], ["TopMetal1", 1082.08, 432.44], ["TopMetal1", 1157.68, 432.44],
    ["TopMetal1", 1233.28, 432.44], ["TopMetal1", 1308.88, 432.44], ["TopMetal1", 23.68, 583.64], ["TopMetal1", 99.28, 583.64],
    ["TopMetal1", 174.88, 583.64], ["TopMetal1", 250.48, 583.64], ["TopMetal1", 326.08, 583.64], ["TopMetal1", 401.68, 583.64],
    ["TopMetal1", 477.28, 583.64], ["TopMetal1", 552.88, 583.64], ["TopMetal1", 628.48, 583.64], ["TopMetal1", 704.08, 583.64],
    ["TopMetal1", 779.68, 583.64], ["TopMetal1", 855.28, 583.64], ["TopMetal1", 930.88, 583.64], ["TopMetal1", 1006.48, 583.64],
    ["TopMetal1", 1082.08, 583.64], ["TopMetal1", 1157.68, 583.64], ["TopMetal1", 1233.28, 583.64], ["TopMetal1", 1308.88, 583.64],
    ["TopMetal1", 23.68, 734.84], ["TopMetal1", 99.28, 734.84], ["TopMetal1", 174.88, 734.84], ["TopMetal1", 250.48, 734.84],
    ["TopMetal1", 326.08, 734.84], ["TopMetal1", 401.68, 734.84], ["TopMetal1", 477.28, 734.84], ["TopMetal1", 552.88, 734.84],
    ["TopMetal1", 628.48, 734.84], ["TopMetal1", 704.08, 734.84], ["TopMetal1", 779.68, 734.84], ["TopMetal1", 855.28, 734.84],
    ["TopMetal1", 930.88, 734.84], ["TopMetal1", 1006.48, 734.84], ["TopMetal1", 1082.08, 734.84], ["TopMetal1", 1157.68, 734.84],
    ["TopMetal1", 1233.28, 734.84], ["TopMetal1", 1308.88, 734.84], ["TopMetal1", 23.68, 886.04], ["TopMetal1", 99.28, 886.04],
    ["TopMetal1", 174.88, 886.04], ["TopMetal1", 250.48, 886.04], ["TopMetal1", 326.08, 886.04], ["TopMetal1", 401.68, 886.04],
    ["TopMetal1", 477.28, 886.04], ["TopMetal1", 552.88, 886.04], ["TopMetal1", 628.48, 886.04], ["TopMetal1", 704.08, 886.04],
    ["TopMetal1", 779.68, 886.04], ["TopMetal1", 855.28, 886.04], ["TopMetal1", 930.88, 886.04], ["TopMetal1", 1006.48, 886.04],
    ["TopMetal1", 1082.08, 886.04], ["TopMetal1", 1157.68, 886.04], ["TopMetal1", 1233.28, 886.04], ["TopMetal1", 1308.88, 886.04],
    ["TopMetal1", 23.68, 1037.24], ["TopMetal1", 99.28, 1037.24], ["TopMetal1", 174.88, 1037.24], ["TopMetal1", 250.48, 1037.24],
    ["TopMetal1", 326.08, 1037.24], ["TopMetal1", 401.68, 1037.24], ["TopMetal1", 477.28, 1037.24], ["TopMetal1", 552.88, 1037.24],
    ["TopMetal1", 628.48, 1037.24], ["TopMetal1", 704.08, 1037.24], ["TopMetal1", 779.68, 1037.24], ["TopMetal1", 855.28, 1037.24],
    ["TopMetal1", 930.88, 1037.24], ["TopMetal1", 1006.48, 1037.24], ["TopMetal1", 1082.08, 1037.24], ["TopMetal1", 1157.68, 1037.24],
    ["TopMetal1", 1233.28, 1037.24], ["TopMetal1", 1308.88, 1037.24], ["TopMetal1", 23.68, 1188.44], ["TopMetal1", 99.28, 1188.44],
    ["TopMetal1", 174.88, 1188.44], ["TopMetal1", 250.48, 1188.44], ["TopMetal1", 326.08, 1188.44], ["TopMetal1", 401.68, 1188.44],
    ["TopMetal1", 477.28, 1188.44], ["TopMetal1", 552.88, 1188.44], ["TopMetal1", 628.48, 1188.44], ["TopMetal1", 704.08, 1188.44],
    ["TopMetal1", 779.68, 1188.44], ["TopMetal1", 855.28, 1188.44], ["TopMetal1", 930.88, 1188.44], ["TopMetal1", 1006.48, 1188.44],
    ["TopMetal1", 1082.08, 1188.44], ["TopMetal1", 1157.68, 1188.44], ["TopMetal1", 1233.28, 1188.44], ["TopMetal1", 1308.88, 1188.44],
    ["TopMetal1", 23.68, 1339.64], ["TopMetal1", 99.28, 1339.64], ["TopMetal1", 174.88, 1339.64], ["TopMetal1", 250.48, 1339.64],
    ["TopMetal1", 326.08, 1339.64], ["TopMetal1", 401.68, 1339.64], ["TopMetal1", 477.28, 1339.64], ["TopMetal1", 552.88, 1339.64],
    ["TopMetal1", 628.48, 1339.64], ["TopMetal1", 704.08, 1339.64], ["TopMetal1", 779.68, 1339.64], ["TopMetal1", 855.28, 1339.64],
    ["TopMetal1", 930.88, 1339.64], ["TopMetal1", 1006.48, 1339.64], ["TopMetal1", 1082.08, 1339.64], ["TopMetal1", 1157.68, 1339.64],
    ["TopMetal1", 1233.28, 1339.64], ["TopMetal1", 1308.88, 1339.64],
]
