# qpc_slice: the specification's limits for one hardened slice
kind = "block"
kit = "asap7"
cells = 44000                      # twice the slice estimate of 22,000 placed cells

[limits]
ir_drop_pct = 1.0                  # slice share of the 3% static drop; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0  # estimate for IR analysis; the macros have no power model

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.840                  # 1.19 GHz
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at the 52% starting utilisation: run S10's 16,187 um2 and about 4% for the revised return interface
[[goal]]
figure = "die_area_um2"
max = 16800
