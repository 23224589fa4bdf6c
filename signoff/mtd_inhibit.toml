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

# The base's final database, with its ports, pins, outline, clock tree and the
# places of its cells, is frozen. Added cells are not compared by placement.
[frozen]
start = "$base"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the 16 new flip-flops, each a new sink on an existing clock leaf
  "u_writer.pulse_inhibit_q_reg",
  "u_writer.cpi_inhibit_q_reg",
  "u_gate_seq.degraded_q_reg",
  "u_gate_seq.lane_flag_q_reg",
  "u_lane[0].u_mac.tag_flag_q_reg",
  "u_lane[1].u_mac.tag_flag_q_reg",
  "u_lane[2].u_mac.tag_flag_q_reg",
  "u_lane[3].u_mac.tag_flag_q_reg",
  "u_lane[0].u_mac.hold_flag_q_reg",
  "u_lane[1].u_mac.hold_flag_q_reg",
  "u_lane[2].u_mac.hold_flag_q_reg",
  "u_lane[3].u_mac.hold_flag_q_reg",
  "u_magnitude.abs_flag_q_reg",
  "u_magnitude.order_flag_q_reg",
  "u_magnitude.sum_flag_q_reg",
  "u_result.res_flag_reg",
]
reason = "the inhibit ECO adds 16 flip-flops on existing clock leaves; the port buffer of res_flag takes the new register at its input"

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
