# Budgerigar-SEG sign-off limits, from the block's specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0              # per rail, with 2 mW for each SRAM

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeram7_2048x39 = 2.0
fakeram_256x128 = 2.0
fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 1.111           # crossings and asynchronous inputs: one core period at most

# Clocks: functional periods, then scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Ingress on link_clk; in_ready mirrors the ingress budget
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Event link on clk
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, 40% of the 10 ns shift period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Drivers and loads of the remaining ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one 64-sample burst every 68 core cycles
[[goal]]
figure = "bench_burst_cycles"
max = 68

# Outline, fixed at RTL freeze: the core that 52% starting utilisation gives (about 237 x 475 um) and its margin
[[goal]]
figure = "die_area_um2"
max = 116000
