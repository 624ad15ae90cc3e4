# ============================================================================
# effective.sdc  Worst path case, constraints as the sign-off writes them
# ============================================================================

create_clock -name clk_core -period 0.909000 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.025000 clk_core
set_clock_uncertainty -hold 0.008000 clk_core
set_propagated_clock [get_clocks {clk_core}]

set_input_delay  0.364000 -clock [get_clocks {clk_core}] -max -reference_pin [get_pins {stage_a/CLK}] [get_ports {d}]
set_input_delay  0.060000 -clock [get_clocks {clk_core}] -min -reference_pin [get_pins {stage_a/CLK}] [get_ports {d}]
set_output_delay 0.364000 -clock [get_clocks {clk_core}] -max -reference_pin [get_pins {stage_a/CLK}] [get_ports {q}]
set_output_delay 0.000000 -clock [get_clocks {clk_core}] -min -reference_pin [get_pins {stage_a/CLK}] [get_ports {q}]

set_load -pin_load 10.000000 [get_ports {q}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {d}]

set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
