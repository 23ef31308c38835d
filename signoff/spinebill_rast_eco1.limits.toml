# Spinebill-RAST sign-off limits for the ECO level, the same as the block's

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x28 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Edge stream from the adjacent pattern-data block
[[timing.port]]
name = "edge_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Dose stream to the modulator driver across the die
[[timing.port]]
name = "dose_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload, about seven active edges per row, scaled to 64 fill columns
[[goal]]
figure = "gpixel_per_s_at_64_columns"
value = "bench_gpixel_per_s * 64 / bench_fill_columns"
min = 7.6

[[goal]]
figure = "bench_active_edges_per_row"
min = 7.0

# Outline fixed at RTL freeze: 1.6 to 1 at 52% starting utilization
# (die 216.486 x 136.080 um, core 214.326 x 133.920 um)
[[goal]]
figure = "die_area_um2"
min = 29459.0
max = 29460.0

[[goal]]
figure = "core_area_um2"
min = 28702.0
max = 28703.0
