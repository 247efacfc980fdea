# Sardine-BIN top-level settings that every build of it shares

# Modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/sdc/sardine_bin.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sardine_bin.sdc"]

# SRAMs inside the partition, from the memory set-up (make mem)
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
reason = "scan flops replace the top's flops at the floorplan, and the scan stage stitches them into chain 8 from scan_in[8] to scan_out[8] and joins the clock gates' test enables to test_mode; the RTL ties scan_out[8] low"

# Resets. The top's own logic is all on core_clk, and det_rst_n only
# reaches the partitions.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "det_rst_n"]
to = ["u_part*.core_rst_n", "u_part*.det_rst_n"]
modes = ["func"]
reason = "each partition releases both resets through its own two-stage synchronizers, which its own sign-off checks as reset crossings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the top's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "det_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds both resets inactive through shift"
