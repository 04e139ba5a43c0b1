# kuching_dre sign-off configuration
include = "signoff/kuching_dre.limits.toml"
design = "design.json"
patience = 3

# The tile's views come from the tile's own database (make tile-views).
[vars]
views = "build/views"
odb = "build/kuching_dre/final.odb"
gds = "build/kuching_dre/final.gds"

[files]
synth = "build/kuching_dre/1_synth.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/kuching_dre.sdc"]

[[mode]]
name = "tiles_off"
sdc = ["constraints/kuching_dre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kuching_dre.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dre_tile"
lef = "$views/dre_tile.lef"
gds = "build/dre_tile/final.gds"
lib = { slow = "$views/dre_tile_ss.lib", typical = "$views/dre_tile_tt.lib", fast = "$views/dre_tile_ff.lib" }

# Ports that the specification leaves to the implementation
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_pct = [0, 25]              # driven by the tester in shift, a quarter of the 200 MHz period outside
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["func", "tiles_off"]
input_pct = [0, 5]               # driven by nothing in the functional modes: a nominal 5% of the core period outside
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_pct = [0, 25]             # sampled by the tester in shift, a quarter of the 200 MHz period outside
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["func", "tiles_off"]
output_pct = [0, 5]              # sampled by nothing in the functional modes: a nominal 5% of the core period outside
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pwr_off_ack", "pwr_tiles_ready"]
output_ns = [0.0, 0.4]           # the streams' budget
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "pwr_off_req", "pwr_sw_good", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"     # clocks, asynchronous and static inputs
load_ff = 10

# The functional budgets hold in shift too.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement; the RTL ties their scan_out bits to 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where a scan chain passes from clk to reg_clk flip-flops; it holds the shifted bit for half a clk cycle"

# Crossings of the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "tiles_off"]
reason = "the only reset input, synchronized into clk and reg_clk by two flip-flops each"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req", "pwr_sw_good", "reg_req", "u_regs.ack_level"]
modes = ["func", "tiles_off"]
reason = "board power handshake and register request into clk, acknowledge level into reg_clk, two flip-flops each"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata", "u_regs.read_data"]
modes = ["func", "tiles_off"]
reason = "held from the request to the acknowledge; the address, write flag and data are taken four clk edges after the first synchronizer stage samples reg_req, later than their 2.0 ns port budget, and read_data two reg_clk edges after the first stage can see the acknowledge that rises with it"

# One chain ends on its run of reg_clk flops, so its scan_out, which the SDC times against clk, is launched by reg_clk.
# Which chain and which reg_rdata bit come last follows the stitch by location (chain 5 in run top-11-eco3, chain 4 in
# run top-14-build).
[[crossing]]
scheme = "other"
from = ["reg_rdata"]
to = ["scan_out"]
modes = ["func", "tiles_off"]
reason = "scan output only: scan_out is held at the flop's value and read by the tester in shift mode, where both clocks come from one source; nothing in the design samples it"

# Planted fault of the rate figure
# It stands above the bump block, which is written whole by flow/top/bumps.py and pasted at the end of the file.
[[fault]]
patch = "tests/faults/slow_read_side.patch"
fails = "bench:run/test=workload"

# Bumps, 15 um on a 50 um array: the drop's sources are points on each bump's M9 straps under it.
# Written by flow/top/bumps.py from the grid (make top-pdn checks that they agree).
[power.sources]
VDD = [
  ["M9", 86.396, 39.770],
  ["M9", 88.096, 39.770],
  ["M9", 94.696, 39.770],
  ["M9", 86.396, 44.770],
  ["M9", 88.096, 44.770],
  ["M9", 94.696, 44.770],
  ["M9", 86.396, 49.770],
  ["M9", 88.096, 49.770],
  ["M9", 94.696, 49.770],
  ["M9", 35.296, 89.770],
  ["M9", 41.896, 89.770],
  ["M9", 46.796, 89.770],
  ["M9", 134.296, 89.770],
  ["M9", 140.896, 89.770],
  ["M9", 239.896, 89.770],
  ["M9", 246.496, 89.770],
  ["M9", 338.896, 89.770],
  ["M9", 345.496, 89.770],
  ["M9", 437.896, 89.770],
  ["M9", 444.496, 89.770],
  ["M9", 536.896, 89.770],
  ["M9", 543.496, 89.770],
  ["M9", 635.896, 89.770],
  ["M9", 642.496, 89.770],
  ["M9", 35.296, 94.770],
  ["M9", 41.896, 94.770],
  ["M9", 46.796, 94.770],
  ["M9", 134.296, 94.770],
  ["M9", 140.896, 94.770],
  ["M9", 239.896, 94.770],
  ["M9", 246.496, 94.770],
  ["M9", 338.896, 94.770],
  ["M9", 345.496, 94.770],
  ["M9", 437.896, 94.770],
  ["M9", 444.496, 94.770],
  ["M9", 536.896, 94.770],
  ["M9", 543.496, 94.770],
  ["M9", 635.896, 94.770],
  ["M9", 642.496, 94.770],
  ["M9", 35.296, 99.770],
  ["M9", 41.896, 99.770],
  ["M9", 46.796, 99.770],
  ["M9", 134.296, 99.770],
  ["M9", 140.896, 99.770],
  ["M9", 239.896, 99.770],
  ["M9", 246.496, 99.770],
  ["M9", 338.896, 99.770],
  ["M9", 345.496, 99.770],
  ["M9", 437.896, 99.770],
  ["M9", 444.496, 99.770],
  ["M9", 536.896, 99.770],
  ["M9", 543.496, 99.770],
  ["M9", 635.896, 99.770],
  ["M9", 642.496, 99.770],
  ["M9", 134.296, 189.770],
  ["M9", 140.896, 189.770],
  ["M9", 134.296, 194.770],
  ["M9", 140.896, 194.770],
  ["M9", 134.296, 199.770],
  ["M9", 140.896, 199.770],
  ["M9", 134.296, 289.770],
  ["M9", 140.896, 289.770],
  ["M9", 134.296, 294.770],
  ["M9", 140.896, 294.770],
  ["M9", 134.296, 299.770],
  ["M9", 140.896, 299.770],
  ["M9", 134.296, 389.770],
  ["M9", 140.896, 389.770],
  ["M9", 134.296, 394.770],
  ["M9", 140.896, 394.770],
  ["M9", 134.296, 399.770],
  ["M9", 140.896, 399.770],
]
VDD_SW = [
  ["M9", 237.696, 39.770],
  ["M9", 244.296, 39.770],
  ["M9", 245.996, 39.770],
  ["M9", 336.696, 39.770],
  ["M9", 338.396, 39.770],
  ["M9", 343.296, 39.770],
  ["M9", 488.496, 39.770],
  ["M9", 495.096, 39.770],
  ["M9", 496.796, 39.770],
  ["M9", 587.496, 39.770],
  ["M9", 589.196, 39.770],
  ["M9", 594.096, 39.770],
  ["M9", 237.696, 44.770],
  ["M9", 244.296, 44.770],
  ["M9", 245.996, 44.770],
  ["M9", 336.696, 44.770],
  ["M9", 338.396, 44.770],
  ["M9", 343.296, 44.770],
  ["M9", 488.496, 44.770],
  ["M9", 495.096, 44.770],
  ["M9", 496.796, 44.770],
  ["M9", 587.496, 44.770],
  ["M9", 589.196, 44.770],
  ["M9", 594.096, 44.770],
  ["M9", 237.696, 49.770],
  ["M9", 244.296, 49.770],
  ["M9", 245.996, 49.770],
  ["M9", 336.696, 49.770],
  ["M9", 338.396, 49.770],
  ["M9", 343.296, 49.770],
  ["M9", 488.496, 49.770],
  ["M9", 495.096, 49.770],
  ["M9", 496.796, 49.770],
  ["M9", 587.496, 49.770],
  ["M9", 589.196, 49.770],
  ["M9", 594.096, 49.770],
  ["M9", 39.696, 139.770],
  ["M9", 46.296, 139.770],
  ["M9", 85.896, 139.770],
  ["M9", 92.496, 139.770],
  ["M9", 39.696, 144.770],
  ["M9", 46.296, 144.770],
  ["M9", 85.896, 144.770],
  ["M9", 92.496, 144.770],
  ["M9", 39.696, 149.770],
  ["M9", 46.296, 149.770],
  ["M9", 85.896, 149.770],
  ["M9", 92.496, 149.770],
  ["M9", 39.696, 239.770],
  ["M9", 46.296, 239.770],
  ["M9", 85.896, 239.770],
  ["M9", 92.496, 239.770],
  ["M9", 39.696, 244.770],
  ["M9", 46.296, 244.770],
  ["M9", 85.896, 244.770],
  ["M9", 92.496, 244.770],
  ["M9", 39.696, 249.770],
  ["M9", 46.296, 249.770],
  ["M9", 85.896, 249.770],
  ["M9", 92.496, 249.770],
  ["M9", 39.696, 339.770],
  ["M9", 46.296, 339.770],
  ["M9", 85.896, 339.770],
  ["M9", 92.496, 339.770],
  ["M9", 39.696, 344.770],
  ["M9", 46.296, 344.770],
  ["M9", 85.896, 344.770],
  ["M9", 92.496, 344.770],
  ["M9", 39.696, 349.770],
  ["M9", 46.296, 349.770],
  ["M9", 85.896, 349.770],
  ["M9", 92.496, 349.770],
  ["M9", 39.696, 389.770],
  ["M9", 46.296, 389.770],
  ["M9", 39.696, 394.770],
  ["M9", 46.296, 394.770],
  ["M9", 39.696, 399.770],
  ["M9", 46.296, 399.770],
  ["M9", 85.896, 439.770],
  ["M9", 92.496, 439.770],
  ["M9", 85.896, 444.770],
  ["M9", 92.496, 444.770],
  ["M9", 85.896, 449.770],
  ["M9", 92.496, 449.770],
]
VSS = [
  ["M9", 37.496, 39.770],
  ["M9", 39.196, 39.770],
  ["M9", 44.096, 39.770],
  ["M9", 136.496, 39.770],
  ["M9", 143.096, 39.770],
  ["M9", 144.796, 39.770],
  ["M9", 187.596, 39.770],
  ["M9", 189.296, 39.770],
  ["M9", 195.896, 39.770],
  ["M9", 288.296, 39.770],
  ["M9", 293.196, 39.770],
  ["M9", 294.896, 39.770],
  ["M9", 385.596, 39.770],
  ["M9", 387.296, 39.770],
  ["M9", 393.896, 39.770],
  ["M9", 438.396, 39.770],
  ["M9", 440.096, 39.770],
  ["M9", 446.696, 39.770],
  ["M9", 539.096, 39.770],
  ["M9", 543.996, 39.770],
  ["M9", 545.696, 39.770],
  ["M9", 636.396, 39.770],
  ["M9", 638.096, 39.770],
  ["M9", 644.696, 39.770],
  ["M9", 37.496, 44.770],
  ["M9", 39.196, 44.770],
  ["M9", 44.096, 44.770],
  ["M9", 136.496, 44.770],
  ["M9", 143.096, 44.770],
  ["M9", 144.796, 44.770],
  ["M9", 187.596, 44.770],
  ["M9", 189.296, 44.770],
  ["M9", 195.896, 44.770],
  ["M9", 288.296, 44.770],
  ["M9", 293.196, 44.770],
  ["M9", 294.896, 44.770],
  ["M9", 385.596, 44.770],
  ["M9", 387.296, 44.770],
  ["M9", 393.896, 44.770],
  ["M9", 438.396, 44.770],
  ["M9", 440.096, 44.770],
  ["M9", 446.696, 44.770],
  ["M9", 539.096, 44.770],
  ["M9", 543.996, 44.770],
  ["M9", 545.696, 44.770],
  ["M9", 636.396, 44.770],
  ["M9", 638.096, 44.770],
  ["M9", 644.696, 44.770],
  ["M9", 37.496, 49.770],
  ["M9", 39.196, 49.770],
  ["M9", 44.096, 49.770],
  ["M9", 136.496, 49.770],
  ["M9", 143.096, 49.770],
  ["M9", 144.796, 49.770],
  ["M9", 187.596, 49.770],
  ["M9", 189.296, 49.770],
  ["M9", 195.896, 49.770],
  ["M9", 288.296, 49.770],
  ["M9", 293.196, 49.770],
  ["M9", 294.896, 49.770],
  ["M9", 385.596, 49.770],
  ["M9", 387.296, 49.770],
  ["M9", 393.896, 49.770],
  ["M9", 438.396, 49.770],
  ["M9", 440.096, 49.770],
  ["M9", 446.696, 49.770],
  ["M9", 539.096, 49.770],
  ["M9", 543.996, 49.770],
  ["M9", 545.696, 49.770],
  ["M9", 636.396, 49.770],
  ["M9", 638.096, 49.770],
  ["M9", 644.696, 49.770],
  ["M9", 83.696, 89.770],
  ["M9", 90.296, 89.770],
  ["M9", 91.996, 89.770],
  ["M9", 96.896, 89.770],
  ["M9", 189.296, 89.770],
  ["M9", 195.896, 89.770],
  ["M9", 288.296, 89.770],
  ["M9", 294.896, 89.770],
  ["M9", 387.296, 89.770],
  ["M9", 393.896, 89.770],
  ["M9", 486.296, 89.770],
  ["M9", 492.896, 89.770],
  ["M9", 585.296, 89.770],
  ["M9", 591.896, 89.770],
  ["M9", 83.696, 94.770],
  ["M9", 90.296, 94.770],
  ["M9", 91.996, 94.770],
  ["M9", 96.896, 94.770],
  ["M9", 189.296, 94.770],
  ["M9", 195.896, 94.770],
  ["M9", 288.296, 94.770],
  ["M9", 294.896, 94.770],
  ["M9", 387.296, 94.770],
  ["M9", 393.896, 94.770],
  ["M9", 486.296, 94.770],
  ["M9", 492.896, 94.770],
  ["M9", 585.296, 94.770],
  ["M9", 591.896, 94.770],
  ["M9", 83.696, 99.770],
  ["M9", 90.296, 99.770],
  ["M9", 91.996, 99.770],
  ["M9", 96.896, 99.770],
  ["M9", 189.296, 99.770],
  ["M9", 195.896, 99.770],
  ["M9", 288.296, 99.770],
  ["M9", 294.896, 99.770],
  ["M9", 387.296, 99.770],
  ["M9", 393.896, 99.770],
  ["M9", 486.296, 99.770],
  ["M9", 492.896, 99.770],
  ["M9", 585.296, 99.770],
  ["M9", 591.896, 99.770],
  ["M9", 136.496, 139.770],
  ["M9", 143.096, 139.770],
  ["M9", 136.496, 144.770],
  ["M9", 143.096, 144.770],
  ["M9", 136.496, 149.770],
  ["M9", 143.096, 149.770],
  ["M9", 37.496, 189.770],
  ["M9", 44.096, 189.770],
  ["M9", 83.696, 189.770],
  ["M9", 90.296, 189.770],
  ["M9", 96.896, 189.770],
  ["M9", 37.496, 194.770],
  ["M9", 44.096, 194.770],
  ["M9", 83.696, 194.770],
  ["M9", 90.296, 194.770],
  ["M9", 96.896, 194.770],
  ["M9", 37.496, 199.770],
  ["M9", 44.096, 199.770],
  ["M9", 83.696, 199.770],
  ["M9", 90.296, 199.770],
  ["M9", 96.896, 199.770],
  ["M9", 136.496, 239.770],
  ["M9", 143.096, 239.770],
  ["M9", 136.496, 244.770],
  ["M9", 143.096, 244.770],
  ["M9", 136.496, 249.770],
  ["M9", 143.096, 249.770],
  ["M9", 37.496, 289.770],
  ["M9", 44.096, 289.770],
  ["M9", 83.696, 289.770],
  ["M9", 90.296, 289.770],
  ["M9", 96.896, 289.770],
  ["M9", 37.496, 294.770],
  ["M9", 44.096, 294.770],
  ["M9", 83.696, 294.770],
  ["M9", 90.296, 294.770],
  ["M9", 96.896, 294.770],
  ["M9", 37.496, 299.770],
  ["M9", 44.096, 299.770],
  ["M9", 83.696, 299.770],
  ["M9", 90.296, 299.770],
  ["M9", 96.896, 299.770],
  ["M9", 136.496, 339.770],
  ["M9", 143.096, 339.770],
  ["M9", 136.496, 344.770],
  ["M9", 143.096, 344.770],
  ["M9", 136.496, 349.770],
  ["M9", 143.096, 349.770],
  ["M9", 83.696, 389.770],
  ["M9", 90.296, 389.770],
  ["M9", 96.896, 389.770],
  ["M9", 83.696, 394.770],
  ["M9", 90.296, 394.770],
  ["M9", 96.896, 394.770],
  ["M9", 83.696, 399.770],
  ["M9", 90.296, 399.770],
  ["M9", 96.896, 399.770],
  ["M9", 37.496, 439.770],
  ["M9", 44.096, 439.770],
  ["M9", 136.496, 439.770],
  ["M9", 143.096, 439.770],
  ["M9", 37.496, 444.770],
  ["M9", 44.096, 444.770],
  ["M9", 136.496, 444.770],
  ["M9", 143.096, 444.770],
  ["M9", 37.496, 449.770],
  ["M9", 44.096, 449.770],
  ["M9", 136.496, 449.770],
  ["M9", 143.096, 449.770],
]
