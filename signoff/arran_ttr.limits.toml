kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0

# Functional clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.2182]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.4364]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 24.4379
uncertainty_ns = [0.05, 0.7332]

[[timing.clock]]
name = "sec_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clock on all four clock ports

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports by interface

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ks_ready"
modes = ["func"]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ks_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ts_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput and steering latency, from the testbench

[[goal]]
figure = "bench_core_cycles_per_sample"
max = 3.0

[[goal]]
figure = "bench_max_steer_latency_ns"
max = 417.75

# Outline fixed at RTL freeze: die 2,081.35 x 1,610.27 um, core 2,040.96 x 1,564.92 um (1.304:1),
# starting utilisation 54.20%

[[goal]]
figure = "die_area_um2"
min = 3350000
max = 3353000
