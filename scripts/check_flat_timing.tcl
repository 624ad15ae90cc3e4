# ============================================================================
# check_flat_timing.tcl  Flat timing of the top with its partitions
# ============================================================================

set check_name "flat timing"
set own_inputs {FLAT_SDC}
source [file join [file dirname [info script]] flat_design.tcl]
set sdc_file $input_files(FLAT_SDC)

# Clocks are propagated only through a built tree. Behind a tree the port
# budgets count from the registers' mean clock arrival, so the constraints
# are read as the flow reads them after clock tree synthesis.
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "flat timing: FLAT_CLOCKS is $clocks, not ideal or propagated"
}

read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Reports
# ============================================================================

puts "flat timing: corner $corner, $clocks clocks, parasitics $parasitics"
puts "flat timing: [llength [get_cells -hierarchical *]] instances"

# Every clock of the SDC must time some path
set empty {}
set misses {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach delay {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend empty "$name/$delay"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "flat timing: group %-10s %-5s worst slack %10.1f" $name $check $slack]
    if {$slack < 0} {
      lappend misses [format "%s/%s %.1f" $name $check $slack]
    }
  }
}
if {[llength $empty] > 0} {
  error "flat timing: empty path groups: $empty"
}

foreach delay {max min} {
  puts "flat timing: $corner [expr {$delay eq "max" ? "setup" : "hold"}]"
  report_worst_slack -$delay -digits 1
  report_wns -$delay -digits 1
  report_tns -$delay -digits 1
}

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

if {[llength $misses] > 0} {
  error "flat timing: slack below zero: [join $misses {, }]"
}
puts "flat timing: done"
