# Batfish-PME sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size at COPY_OUTSTANDING 16, corrected to the first synthesis of the full design
# (about 100,000 cells; the first estimate was 50,000)
cells = 100000

# reg_clk is divided from clk at the clock controller, rising edges aligned
related_clocks = [["clk", "reg_clk"]]

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR at full SRAM activity
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "near_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "far_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# copier: one line a cycle over the steady-state window
[[goal]]
figure = "bench_copy_lines_per_kcycle"
min = 1000

# host write accepted to issue on both tier ports, uncontended
[[goal]]
figure = "bench_write_latency_cycles"
max = 12

# outline at RTL freeze: the L-shaped core at 52% starting utilization of the frozen
# netlist (core side 238.68 um, die side 243.0 um, bounding box counted)
[[goal]]
figure = "die_area_um2"
max = 59100
