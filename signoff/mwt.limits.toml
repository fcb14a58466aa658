kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells, and this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core 850 MHz, axi4-lite 425 MHz divided from core, scan shift 100 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.3530
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# write ingress, west edge
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# replica descriptor ports, east edge
[[timing.port]]
name = "rdesc*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# replica acknowledgement ports, east edge
[[timing.port]]
name = "rack*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# host completion, south edge
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# resync copies, south edge
[[timing.port]]
name = "rsy_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# axi4-lite slave, north edge, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan ports and the rest in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# static ir drop assumes 2.5 mW in every active sram macro
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram_256x128 = 2.5, fakeregfile_64x64 = 2.5 }

# sustained rate of one parent write every four cycles at triple replication
[[goal]]
figure = "bench_parents_per_kcycle"
min = 250

# outline fixed at rtl freeze: die 212.544 x 213.840 um, core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 45451
