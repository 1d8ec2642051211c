# Route-table rebuild engine: limits of the specification

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

# Core clock, 1.1 GHz at SS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Control port clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Update stream
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Swap acknowledge
[[timing.port]]
name = "swap_ack*"
modes = ["func"]
input_ns = [0.0, 0.360]

# Table-write bus
[[timing.port]]
name = "tw_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Control port, on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop
[power]
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 0.8

# Sustained update interval on chunks of up to 64 runs, at 32 slots per beat
[[goal]]
figure = "bench_interval_cycles"
max = 10.0

# Sustained update interval on full chunks of 256 runs
[[goal]]
figure = "bench_full_interval_cycles"
max = 18.0

# Acceptance to swap write, chunks of up to 64 runs, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 40.0

# Frozen outline: a 2:1 die, long edge north, at 46% utilization of the
# measured cell area (die 419.040 x 209.520 um)
[[goal]]
figure = "die_area_um2"
min = 87790.0
max = 87805.0
