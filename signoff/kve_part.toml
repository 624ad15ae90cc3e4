# ============================================================================
# kve_part.toml  Sign-off configuration of the partition
# ============================================================================

include = "signoff/kve_part.limits.toml"
# The clock audit of a level this size ran past its 60-minute time-out
# on a loaded machine, so every tool gets twice the usual time.
patience = 6
design  = "designs/kve_part.json"

[files]
synth = "build/kve_part/1_synth.v"
def   = "build/kve_part/6_final.def"
gds   = "build/kve_part/6_final.gds"

# Power is taken over the workload's full-rate steps, from the end of its
# second step to its last, as the testbench marks them.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# ---------------------------------------------------------------- port budgets
# The partition's own budgets: 40% of each period on either side of its
# pins, which leaves the top's register-to-pin wiring the other 60%.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kve_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kve_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kve_part_capture.sdc"]

# ---------------------------------------------------------------- macros
# Each kit SRAM is read from a copy of its view without the placeholder
# internal power (make macro-libs), so the power check counts it once, at
# the specification's figure in [power] macro_mw.
# The kit ships no model for fakeram7_128x64 and one with the wrong pins for
# fakeregfile_128x64; the others OR their writes into the array.
[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/macro_libs/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
lib   = "build/macro_libs/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
lib   = "build/macro_libs/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lib   = "build/macro_libs/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

# The slot maps stand in the top's RTL, which the bench builds around the
# partition.
[[macro]]
name  = "fakeram7_2048x39"
lib   = "build/macro_libs/fakeram7_2048x39.lib"
model = ["tb/models/fakeram7_2048x39.sv"]

# ---------------------------------------------------------------- scan
# scan_mode belongs to the partition's test port set with scan_en; the
# partition's clock gates take scan_en alone, so nothing inside reads it.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "test port kept for the top's scan ports; the clock gates need scan_en only"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
