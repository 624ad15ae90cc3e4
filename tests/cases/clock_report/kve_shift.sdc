# ============================================================================
# kve_shift.sdc  Clock report case, one test clock on both ports
# ============================================================================

set_units -time ps -capacitance fF

create_clock -name clk_test -period 10000 [get_ports {clk_core clk_reg}]
