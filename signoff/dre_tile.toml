# dre_tile sign-off configuration
include = "signoff/dre_tile.limits.toml"
design = "designs/dre_tile.json"

# The tile's build folder; -D build=... judges a copy built beside it.
[vars]
build = "build/dre_tile"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dre_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_tile.sdc"]

# Port budgets of the tile, half of each period to the top, which drives through buffers and loads through the clamps
[[timing.port]]
name = ["in_*", "win_start", "tbl_*", "ts_*", "map_*", "out_*", "scan_in", "scan_out"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The tile reset reaches every flop through the tile's own tree, and the top drives it from one register per arm.
[[timing.port]]
name = "rst_n"
input_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out to 0"

# The heaviest load: random tables whose trackers never merge, on random bytes
[power]
workload = "test=random"
