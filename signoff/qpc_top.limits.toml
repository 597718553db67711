# qpc_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top estimate of 14,000 placed cells, slices excluded

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.840                  # 1.19 GHz
uncertainty_ns = [0.008, 0.025]

# APB clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Transmit engine
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Receive engine
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Receive payload bus
[[timing.port]]
name = ["pl_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Fill link
[[timing.port]]
name = ["fl_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in both modes, and every port in shift: half the period of the port's clock
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: accepted requests per ns for the worse engine, one queue pair
[[goal]]
figure = "bench_lookups_gps"
min = 1.19

# Uncontended read hit, request port to response port
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# Outline: the slice row with 12 um channels over a spine of about 150 um
[[goal]]
figure = "die_area_um2"
max = 380000
