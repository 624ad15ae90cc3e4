# ============================================================================
# kve.toml  Sign-off configuration of the top level
# ============================================================================

# The supplies are fed at the bumps, from the list that the floorplan
# stage writes beside the bump map.
include = ["signoff/kve.limits.toml", "signoff/kve_power.toml"]
# The clock audit of a level this size ran past its 60-minute time-out
# on a loaded machine, so every tool gets twice the usual time.
patience = 6
design  = "designs/kve.json"

# The partition's sign-off run, whose verdict the levels check reads and
# whose power the top's power and IR checks count for each copy.
[vars]
part_run = "build/signoff/kve_part"

[files]
synth = "build/kve/1_synth.v"
def   = "build/kve/6_final.def"
gds   = "build/kve/6_final.gds"

# Power is taken over the workload's full-rate steps, from the end of its
# second step to its last, as the testbench marks them.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# ---------------------------------------------------------------- port budgets
# Scan ports in the functional mode, and every data port on the test clock.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kve_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kve_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kve_capture.sdc"]

# ---------------------------------------------------------------- macros
# Each kit SRAM is read from a copy of its view without the placeholder
# internal power (make macro-libs), so the power check counts it once, at
# the specification's figure in [power] macro_mw.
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

[[macro]]
name  = "fakeram7_2048x39"
lib   = "build/macro_libs/fakeram7_2048x39.lib"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name   = "kve_part"
report = "$part_run/report.json"
lef    = "build/kve_part/views/kve_part.lef"
gds    = "build/kve_part/6_final.gds"
lib    = { slow = "build/kve_part/views/kve_part_SS.lib", typical = "build/kve_part/views/kve_part_TT.lib", fast = "build/kve_part/views/kve_part_FF.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]",
          "cmd_data[46]", "cmd_data[47]"]
reason = "reserved command bits [47:41], ignored by the interface (command format, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]",
          "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
          "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
          "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
          "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 4, and undefined bits ignore writes (register map)"

[[allow]]
what   = "constant_output"
names  = ["vic_data[0]"]
reason = "reserved bit 0 of the victim record, which reads 0 (victim record format, section 5.1)"

# ---------------------------------------------------------------- crossings
# The register port hands each access to the core domain by a request and
# an acknowledge, each through a two-stage synchronizer, and holds the
# access and the read data stable from request to acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge of the register port's handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_addr", "u_regs.xfer_we", "u_regs.xfer_wdata"]
to     = ["u_regs.core_addr", "u_regs.core_we", "u_regs.core_wdata"]
reason = "access words held from request to acknowledge, taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xfer_rdata"]
to     = ["u_regs.reg_rdata"]
reason = "read data held from the core's answer to the next request, taken on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.release_q"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_reset_sync.release_q"]
reason = "asynchronous register-port reset into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core's synchronized reset, synchronized again into the register domain for the status bit"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
reason = "scan data moves only in the shift mode; in the functional mode scan_en holds 0 and no scan flop takes it"
