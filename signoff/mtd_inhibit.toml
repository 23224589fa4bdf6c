include = ["signoff/mtd.limits.toml", "signoff/mtd.sources.toml"]
design = "$source/mtd_inhibit.json"
patience = 4

# the ECO reads this run's parasitics of its routed database with -D layout=build/mtd_eco/route
[vars]
source = "build/mtd_eco/src"
synth = "build/mtd_eco/synth/mtd.v"
layout = "build/mtd_eco/final"
base = "build/mtd/final/mtd.odb"

[files]
synth = "$synth"
odb = "$layout/mtd.odb"
gds = "$layout/mtd.gds"

# the kit's own Liberty: the flow platform's copy of the 256x64 view states its
# output capacitance limit in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the extra rules add over an hour on this die, and are left out as at a release; they found
# nothing on the first routed layout (run route-1)
[decks]
extra_rules = false

# A metal-only change: the base's cells, fill included, keep their places and sizes, and
# Metal5 with the top metals and their vias keep every shape. The change reconnects spares.
[frozen]
start = "$base"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "the inhibit revision reconnects spare cells of the base and routes on Metal1 to Metal4 alone"

[[mode]]
name = "func"
sdc = ["flow/mtd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/mtd.sdc"]
vars = { MODE = "shift" }

# bus handshake: request, acknowledge and core-alive levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_reg", "u_bridge.ack_reg", "u_bridge.core_alive_reg"]
reason = "request, acknowledge and core-alive levels, each through two flip-flops of mtd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_addr*", "u_ahb.hold_write_reg", "u_ahb.hold_wdata*", "u_bridge.rdata_hold*", "u_bridge.refused_reg"]
reason = "held access and read data; read only once the synchronized request or acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asserted asynchronously, released through mtd_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester drives the reset pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode is compared"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite needs only htrans[1]: IDLE and BUSY both get a zero-wait OKAY, NONSEQ and SEQ are handled alike"
