include = "signoff/prach_tile.limits.toml"
design = "designs/prach_tile.json"

# Density is judged in the block's run, whose windows cover every tile. The
# tile alone cannot meet the TopMetal minimums, since those layers over it
# are the block's and the chip's, so its own run leaves density off.
[files]
synth = "build/prach_tile/1_synth.v"
odb = "build/prach_tile/12_final.odb"
gds = "build/prach_tile/13_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and are stitched by location after global placement"

# Partition budgets, derived in the physical design document (section Tile, Budgets)
[[timing.port]]
name = ["bc_*", "seed_*", "rst_n"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["res_*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# SRAMs of the rest of the block, which the bench simulates around the tile
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The tile takes its reset already bypassed by the block in test mode, so it
# needs no test mode of its own. The port stays so that the tile's test ports
# match the block's.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset bypass or test mux; in test mode the block's reset mux already drives rst_n from the port"

# The tile at its own ports, with the seed orders and lane 1 quarter-turn
# steps that the block never sends
[[extra_bench]]
top = "prach_tile_tb"
files = ["tb/prach_ref_pkg.sv", "tb/prach_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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
