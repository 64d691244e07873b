# Quillota-PAU sign-off limits, release 1.7 configuration at 900 MHz (the same limits as the block)

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Register-file power is that of their Liberty views alone. The views charge
# each macro about 5 mW on the workload, above the 3 mW per 128x64 and 2 mW per
# 64x64 macro that the IR analysis is to take, so nothing is added to them.

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["lnk01_clk", "lnk23_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# South edge, core side
[[timing.port]]
name = ["core_*", "req_*", "wb_*", "rsp_*", "cpl_*", "snp_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# West edge, links 0 and 1
[[timing.port]]
name = ["lnk01_*", "l0_*", "l1_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# East edge, links 2 and 3
[[timing.port]]
name = ["lnk23_*", "l2_*", "l3_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# North edge, APB
[[timing.port]]
name = ["pclk", "apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Every port against scan_clk in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Drivers and loads of ports that no budget above names in a mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_request_rate"
min = 1.0

[[goal]]
figure = "bench_response_line_rate"
min = 0.5

# Outline frozen at the RTL freeze of release 1.1: 53% starting utilization of the core
# less the keep-out, 1.2:1 (die 175.770 x 146.880 um); the window is narrower than one
# site column or one row
[[goal]]
figure = "die_area_um2"
min = 25814
max = 25820
