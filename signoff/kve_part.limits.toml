# Baitfish-KVE partition: the specification's limits
kind = "block"
kit = "asap7"
# cells is the basis of the size check (synthesized cells at most 1.5 times it),
# set at twice this level's estimate of 62,000 cells; the planned size is the specification's.
cells = 124000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_test"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# Each SRAM's power for IR, accessed every cycle (an estimate). The power check
# adds it to each instance, on top of any power the macro's Liberty view gives.
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# The outline fixed at RTL freeze from the placed, hold-repaired partition at 63%: 202.5 x 197.1 um.
[[goal]]
figure = "die_area_um2"
max = 39913
