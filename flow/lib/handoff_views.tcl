# ============================================================================
# handoff_views.tcl  Timing model and abstract of the top
# ============================================================================

source flow/lib/common.tcl

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_libraries
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

# ============================================================================
# Timing model
# ============================================================================

# The model is written from the constraints without their driving cells,
# which would otherwise count the port driver into every arc. The test clock
# is left out as in the partition's views, and the test ports are timed from
# the core clock.
set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
set filtered [open $results/model_$corner.sdc w]
foreach line [split $text "\n"] {
  set line_text [string trim $line]
  if {[string match "set_driving_cell*" $line_text] || [string match "*clk_test*" $line_text]} {
    continue
  }
  puts $filtered [string map {"\$test " "\$core "} $line]
}
close $filtered

set ::clock_tree_built 1
read_sdc $results/model_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib.tmp
file rename -force $handoff/${level}_$corner.lib.tmp $handoff/${level}_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# Every layer in use is closed, as in the partition's abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef.tmp
  file rename -force $handoff/$level.lef.tmp $handoff/$level.lef
}
