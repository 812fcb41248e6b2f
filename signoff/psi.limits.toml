# Sebastopol-PSI sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_smp"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_host"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# West sample port
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.90]

# East record stream to the memory controller
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# North host link
[[timing.port]]
name = ["hin_*", "hout_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# South rule-hit strobes to the trigger unit
[[timing.port]]
name = ["rule_hit*"]
modes = ["func"]
output_ns = [0.0, 3.50]

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency measured by the bench
[[goal]]
figure = "bench_record_cycles_per_record"
max = 2.0

[[goal]]
figure = "bench_max_walk_cycles_per_node"
max = 2.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 4
