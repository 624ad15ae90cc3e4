# ============================================================================
# spef.tcl  Extracted parasitics of a routed level
# ============================================================================

source flow/lib/common.tcl

set layout $results/6_final.odb
if {[info exists ::env(LAYOUT_DB)]} {
  set layout $::env(LAYOUT_DB)
}
set spef $results/6_final.spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
}

read_libraries
read_db $layout
source $platform/setRC.tcl

# The kit's rules hold a single model and no process corners, so one
# extraction serves every corner. Rules with more models would need a
# define_process_corner for each corner.
set rules $platform/rcx_patterns.rules
set handle [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $handle]]
close $handle
if {$models != 1} {
  error "spef: $rules holds $models extraction models, not one"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef.tmp
file rename -force $spef.tmp $spef
