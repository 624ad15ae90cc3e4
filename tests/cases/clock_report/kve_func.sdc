# ============================================================================
# kve_func.sdc  Clock report case, clk_reg defined but unused
# ============================================================================

set_units -time ps -capacitance fF

create_clock -name clk_core -period  909 [get_ports clk_core]
create_clock -name clk_reg  -period 5000 [get_ports clk_reg]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
