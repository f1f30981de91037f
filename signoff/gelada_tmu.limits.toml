# GELADA-TMU: the specification's limits for the flat block (GELADA-TMU partition hand-off, Targets)
kind = "block"
kit = "asap7"
cells = 100000                   # planned cells for the size bar: twice the 50,000 estimate,
                                 # since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2                  # static drop on each rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_64x28 = 1.5 }   # IR budget per macro at 1 GHz

# Clock: 1.0 GHz in func, 100 MHz in scan shift; uncertainty [hold, setup]
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets, by interface
[[timing.port]]
name = ["req*", "ret*"]          # cores across the cluster
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fill_*"]                # adjacent cluster L1
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["pt_*"]                  # far neighbor, pass-through
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]                     # reset and test ports
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_latency_cycles"       # request accepted to result returned, no contention
max = 14

[[goal]]
figure = "bench_lookup_interval_cycles"   # sustained hits without bank conflicts
max = 2.0

[[goal]]
figure = "bench_accept_interval_cycles"   # sustained quads offered every cycle, repeats included
max = 1.0

# Outline from the 53% starting utilization, 1.5:1 east-west, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"                   # 210.384 x 140.400 um
max = 29540
