# The block with the kit's extra DRC rules, for 'signoff run signoff/grazer_prach_extra.toml --only drc'.
# Not a sign-off configuration: the sign-off and release runs use signoff/grazer_prach.toml, which
# leaves the extra rules out as a release of this size does. Its latch-up deck (extra4) runs flat on
# one thread for over five hours on this die, hence the patience; runs/signoff_grazer_prach.rst has
# what its runs gave.
patience = 12

include = "signoff/grazer_prach.limits.toml"
design = "design.json"

# The filled layouts, as the sign-off configuration judges them; -D fill=12_final
# reads the unfilled ones
[vars]
fill = "13_fill"

# Every deck of the kit, the extra rules too
[decks]
extra_rules = true

[files]
synth = "build/grazer_prach/1_synth.v"
odb = "build/grazer_prach/12_final.odb"
gds = "build/grazer_prach/$fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/grazer_prach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grazer_prach_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "prach_tile"
lef = "build/prach_tile/prach_tile.lef"
gds = "build/prach_tile/$fill.gds"
lib = { slow = "build/prach_tile/prach_tile_slow.lib", typical = "build/prach_tile/prach_tile_typ.lib", fast = "build/prach_tile/prach_tile_fast.lib" }

# In shift the functional ports keep their budgets, which the specification
# gives for the functional mode alone
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["bin_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# In functional mode the chains are timed at the mission clock, 40% of its
# period each way, as at the tile
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "both resets are asserted and released asynchronously at their ports and synchronized to their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in test mode the resets bypass their synchronizers and come from the tester, which holds them while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_control.config_ack", "u_ring_control.config_ask", "u_ring_control.config_req", "u_ring_control.status_ack", "u_ring_control.status_req", "u_ring_control.table_ack", "u_ring_control.table_req"]
reason = "request, acknowledge and configuration-ask lines of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_control.config_payload", "u_ring_control.table_payload", "u_ring_control.status_payload", "u_ring_control.table_read_data"]
reason = "payloads held from before the request rises until the acknowledge is seen, and loaded on the synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and are stitched by location after global placement"

# The kit's own cell Liberty (the flow, the flat timing check and the hand-off
# views read the same files), in place of the platform's older copy
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
