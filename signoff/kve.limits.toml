# Baitfish-KVE top level: the specification's limits
kind = "block"
kit = "asap7"
# cells is the basis of the size check (synthesized cells at most 1.5 times it),
# set at twice this level's estimate of 42,000 cells; the planned size is the specification's.
cells = 84000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_test"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "prob_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "vic_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# Each SRAM's power for IR, accessed every cycle (an estimate). The power check
# adds it to each instance, on top of any power the macro's Liberty view gives.
macro_mw.fakeram7_2048x39 = 3.5

[[goal]]
figure = "bench_step_cycles"
max = 256

[[goal]]
figure = "bench_victim_latency"
max = 40

# The die fixed at RTL freeze: 850 x 425 um around the four partitions and the top band.
[[goal]]
figure = "die_area_um2"
max = 361250
