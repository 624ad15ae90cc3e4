# ============================================================================
# eco.tcl  Partition ECO round, fill and final database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/eco.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl

load_routed_stage 5_2_route
set_routing_layers -signal $signal_layers
global_connect

set eco_rounds       3
set hold_mend_cell   BUFx2_ASAP7_75t_R
set hold_buffer_room 35
set hold_swap_room   10
set hold_pad_ends    {}
run_eco $signal_layers $setup_margin $hold_margin $fill_cells $route_threads $eco_rounds

report_cells 6_final
report_utilization 6_final
