# Kuching-DRE top (kuching_dre), always-on on VDD, with eight dre_tile blocks: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000                    # ceiling: twice the top's own estimate of 17,000 cells

[limits]
ir_drop_pct = 1.6                # the top's share of 2.4% (3% of 0.7 V at 1.25 times the heaviest load); the tile has 0.8%

[routing]
top_layer = "M7"                 # top signals on M1 to M7
top_supply_layer = "M9"          # grids to M8 and M9, bumps on M9

[power]
# 4 mW per staging SRAM in all. Sign-off adds this figure to the macro's own Liberty power, which for the kit's
# fakeram_256x64 is 3.25 mW at 1.125 GHz (1.345 pJ on each clock edge and 0.13 mW of leakage).
macro_mw.fakeram_256x64 = 0.75

# Clocks: scan shift first, so that no shift clock is held to a functional period.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                  # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "tiles_off"]
period_ns = 0.888                # 1.125 GHz core clock (888 ps, 1.126 GHz)
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "tiles_off"]
period_ns = 4.0                  # 250 MHz register port clock, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

# Port budgets in the functional modes. Scan ports are budgeted by the specification, not here.
[[timing.port]]
name = "s_axis_*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.4]            # 400 ps on the streams
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "tiles_off"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "tiles_off"]
input_ns = [0.0, 2.0]            # 2.0 ns on the register port
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_bytes_per_kcycle"  # FIGURE bytes_per_kcycle from the workload run
min = 8000                         # eight bytes a cycle, sustained

# Outline, added at RTL freeze: the L's bounding box from eight tiles at that outline, 2.16 um gaps in the
# horizontal arm, 10.8 um branch channels in the vertical arm, a 32.4 um spine, a 30.24 um trunk and a
# 155.52 x 110.97 um elbow: 659.232 x 465.21 um, the DRAM controller's notch included.
[[goal]]
figure = "die_area_um2"
max = 306700
