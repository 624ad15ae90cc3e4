# Stand-in constraints for the hand-off manifest case
create_clock -name clk_core -period 909 [get_ports clk_core]
