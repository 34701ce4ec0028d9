# the ECO revision keeps every limit of the released block
kind = "block"
kit = "asap7"
# ceiling of twice the planned 83,000 cells
cells = 166000

[limits]
# 3% per rail at 1.25 times the sustained workload's power; static drop is linear in the load current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each macro at its full-rate estimate of 3.0 mW
macro_mw = { fakeregfile_128x64 = 3.0 }

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func", "scan_capture"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# fabric clock
[[timing.clock]]
name = "clk_fabric"
modes = ["func", "scan_capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.021]

# scan shift on both clock ports
[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# pair result ports
[[timing.port]]
name = "pair*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# fixed-point import port
[[timing.port]]
name = "import_*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# drain port
[[timing.port]]
name = "drain_*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# ahb-lite slave
[[timing.port]]
name = "ahb_*"
modes = ["func", "scan_capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# test pins, and every port while scan shifts
[[timing.port]]
name = "test_*"
modes = ["func", "scan_capture"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# sustained pair workload
[[goal]]
figure = "bench_updates_per_bank_cycle"
min = 0.65

# outline frozen with the RTL: die 278.10 x 140.40 um from 63% starting utilization at five banks
[[goal]]
figure = "die_area_um2"
max = 39046
