# Sardine-BIN partition, as built by the project's flow
include = "signoff/bin_partition.limits.toml"
design = "designs/bin_partition.json"

[files]
synth = "build/bin_partition/1_synth.v"
odb = "build/bin_partition/6_final.odb"
gds = "build/bin_partition/6_final.gds"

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

# Clock domain crossings inside the link FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.read_gray", "u_link_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, two stages into det_clk and three into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.core_alive", "u_link_fifo.enable_core", "u_link_fifo.det_open", "u_link_fifo.closed_det"]
reason = "levels that change once per reset or frame: core out of reset, link enable, FIFO clear and link closed"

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
