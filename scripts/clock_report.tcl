# ============================================================================
# clock_report.tcl  Clock arrival and skew across the hierarchy
# ============================================================================

set check_name "clock report"
set parasitics_required 1
set own_inputs {CLOCK_FUNC_SDC CLOCK_SHIFT_SDC}
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {CLOCK_REPORT CLOCK_SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
set report_file  $::env(CLOCK_REPORT)
set summary_file $::env(CLOCK_SUMMARY)

# ============================================================================
# Parasitics
# ============================================================================

# A netlist and a SPEF of different layouts read with warnings only, so the
# annotation is checked. Unused ports and tie cells may go without
# parasitics, a clock net may not, and no net may lose some of its loads.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set drivers [dict create unannotated {} partial {}]
set counts  [dict create]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section ne "" && [string trim $line] ne ""} {
    dict lappend drivers $section [string trim $line]
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [llength [dict get $drivers $section]] != [dict get $counts $section]} {
    error "clock report: the annotation report does not read as expected"
  }
}

# Nets with parasitics of another layout
set faults {}
foreach name [dict get $drivers partial] {
  lappend faults "the parasitics of the net of $name miss some of its loads"
}

proc unannotated_clock_drivers {names} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach name $names {
    if {[string first / $name] < 0} {
      if {$name in $sources} {
        lappend found $name
      }
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "clock report: unannotated driver $name is no pin of the design"
    }
    if {[sta::is_clock $pin]} {
      lappend found $name
    }
  }
  return $found
}

# ============================================================================
# Groups of sinks
# ============================================================================

# Groups that each clock of a mode must reach. The register port's clock
# drives top registers only, and in the shift mode the test clock drives
# both clock ports.
set modes [list func $input_files(CLOCK_FUNC_SDC) shift $input_files(CLOCK_SHIFT_SDC)]
set reach {
  func  {clk_core {top_registers part_registers slot_maps part_macros boundary} clk_reg {top_registers}}
  shift {clk_test {top_registers part_registers slot_maps part_macros boundary}}
}
set part_clock_ports {clk_core}
set listed           10

proc owner {name} {
  foreach instance $::instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

# Register clock pins of one clock, each under its owner. Macros have groups
# of their own, and clock gates and dividers are no sinks of the tree.
proc register_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macros} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
        break
      }
    }
    if {!$drives_clock} {
      dict lappend found [owner [get_full_name $pin]] $pin
    }
  }
  return $found
}

# Clock pins of every memory macro, each under its owner
set macro_pins {}
foreach macro $macros {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict lappend macro_pins [owner [get_full_name $pin]] $pin
    }
  }
}

# A partition's clock pin has no timing node of its own, and the timer
# answers for it with a pin on either side of it. The boundary is read at
# the first cell behind the pin instead, the root of the partition's tree.
set boundary_pins {}
foreach instance $instances {
  foreach port $part_clock_ports {
    set pin [get_pins -quiet $instance/$port]
    if {$pin eq ""} {
      error "clock report: $instance has no pin $port"
    }
    set root ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"] {
      if {![$load is_hierarchical]} {
        set root $load
        break
      }
    }
    if {$root eq ""} {
      error "clock report: no cell behind $instance/$port"
    }
    lappend boundary_pins $root
  }
}

# ============================================================================
# Arrival at one pin
# ============================================================================

# Late arrival of the rising transition launched by the clock's rising
# edge, in ps, or empty where the clock does not propagate to the pin
proc rise_arrival {pin clock} {
  if {[sta::is_ideal_clock $pin]} {
    return ""
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "^\\([string map {. \\.} $clock] \\^\\) r (\\S+):(\\S+)"
  if {![regexp -line $pattern $text -> early late] || ![string is double -strict $late]} {
    return ""
  }
  return $late
}

proc measure {label clock pins} {
  set arrivals {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      lappend ::faults "$clock: no propagated arrival of $clock at $name ($label)"
      continue
    }
    lappend arrivals [list $name $arrival $pin]
  }
  return [lsort -real -index 1 [lsort -index 0 $arrivals]]
}

# ============================================================================
# Clock path of one sink
# ============================================================================

# A tree has one path from its root to each sink, so the worst path's pins
# are those of either edge, and each stage is read on the rising edge.
proc tree_path {pin clock} {
  set end [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set path [sta::vertex_worst_arrival_path $vertex max]
  set stages {}
  set previous 0.0
  foreach stage_pin [lreverse [$path pins]] {
    set direction [get_property $stage_pin direction]
    set name [get_full_name $stage_pin]
    if {$direction ne "output" && $name ne $end && ![$stage_pin is_top_level_port]} {
      continue
    }
    set cell [expr {[$stage_pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $stage_pin] ref_name]}]
    set arrival [rise_arrival $stage_pin $clock]
    if {$arrival eq ""} {
      lappend stages [list $name $cell - -]
      continue
    }
    lappend stages [list $name $cell [format %.1f $arrival] [format %.1f [expr {$arrival - $previous}]]]
    set previous $arrival
  }
  return $stages
}

# ============================================================================
# Report
# ============================================================================

set rows {}
set out [open $report_file w]
puts $out "Clock arrival and skew, corner $corner"
puts $out ""
puts $out "top netlist        $top_netlist"
puts $out "partition netlist  $part_netlist"
puts $out "parasitics         $parasitics"
puts $out "arrival            late, rising edge from the clock's source port, in ps, derates off"
puts $out ""

proc stats {arrivals} {
  set values [lmap entry $arrivals {lindex $entry 1}]
  set count [llength $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

foreach {mode sdc} $modes {
  # Port budgets take no part in clock arrival, so the constraints are read
  # as before a tree, which leaves out the budgets' slow search for a
  # reference register.
  delete_clock -all
  read_sdc $sdc
  set_cmd_units -time ps -capacitance fF
  set_propagated_clock [all_clocks]

  # The derates are taken off, so that the figures are the tree's own
  # delays and compare with what the tree builder reports.
  unset_timing_derate

  foreach name [unannotated_clock_drivers [dict get $drivers unannotated]] {
    lappend faults "$mode: $name drives a clock net with no parasitics"
  }

  # Clocks of the mode against the table
  set mode_reach [dict get $reach $mode]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clocks {
    if {![dict exists $mode_reach $clock]} {
      lappend faults "$clock: clock of mode $mode with no groups to reach"
    }
  }
  foreach clock [dict keys $mode_reach] {
    if {$clock ni $clocks} {
      lappend faults "$clock: mode $mode defines no clock $clock"
    }
  }

  foreach clock $clocks {
    if {![dict exists $mode_reach $clock]} {
      continue
    }
    set expected [dict get $mode_reach $clock]
    if {![[lindex [get_clocks $clock] 0] is_propagated]} {
      lappend faults "$clock: the clock is not propagated"
    }

    # Groups in report order, as label, kind and pins
    set groups {}
    set registers [register_pins $clock]
    lappend groups "top registers" top_registers [expr {[dict exists $registers top] ? [dict get $registers top] : {}}]
    foreach instance $instances {
      lappend groups "$instance registers" part_registers \
        [expr {[dict exists $registers $instance] ? [dict get $registers $instance] : {}}]
    }
    lappend groups "top slot maps" slot_maps [expr {[dict exists $macro_pins top] ? [dict get $macro_pins top] : {}}]
    foreach instance $instances {
      lappend groups "$instance macros" part_macros \
        [expr {[dict exists $macro_pins $instance] ? [dict get $macro_pins $instance] : {}}]
    }
    lappend groups "boundary" boundary $boundary_pins

    puts $out "============================================================================"
    puts $out "Mode $mode, clock $clock"
    puts $out "============================================================================"
    puts $out ""
    puts $out [format "%-20s %7s %9s %9s %9s %9s" group sinks min mean max skew]

    # Arrivals by group
    set measured {}
    foreach {label kind pins} $groups {
      if {$kind ni $expected} {
        # A group outside the clock's reach is reported only where the
        # clock arrives there.
        set arrivals {}
        foreach pin $pins {
          set arrival [rise_arrival $pin $clock]
          if {$arrival ne ""} {
            lappend arrivals [list [get_full_name $pin] $arrival $pin]
          }
        }
        set arrivals [lsort -real -index 1 [lsort -index 0 $arrivals]]
      } else {
        set arrivals [measure $label $clock $pins]
      }
      if {[llength $arrivals] == 0} {
        if {$kind in $expected} {
          if {[llength $pins] == 0} {
            lappend faults "$clock: group $label has no sinks"
          }
          puts $out [format "%-20s %7d %9s %9s %9s %9s" $label [llength $pins] - - - -]
        }
        continue
      }
      lassign [stats $arrivals] count low mean high skew
      puts $out [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $low $mean $high $skew]
      lappend rows [list $corner $mode $clock $label $count $low $mean $high $skew]
      dict set measured $label $arrivals
    }
    puts $out ""

    # Each partition's own tree, from its clock pin to its sinks
    if {"boundary" in $expected && [dict exists $measured boundary]} {
      puts $out "Partition trees, arrival past the boundary"
      puts $out ""
      puts $out [format "%-20s %9s %9s %9s %9s" group boundary min mean max]
      foreach entry [dict get $measured boundary] {
        lassign $entry name pin_arrival
        set instance [owner $name]
        foreach suffix {registers macros} {
          set label "$instance $suffix"
          if {![dict exists $measured $label]} {
            continue
          }
          lassign [stats [dict get $measured $label]] count low mean high
          puts $out [format "%-20s %9.1f %9.1f %9.1f %9.1f" $label $pin_arrival \
            [expr {$low - $pin_arrival}] [expr {$mean - $pin_arrival}] [expr {$high - $pin_arrival}]]
        }
      }
      puts $out ""
    }

    # Earliest and latest sinks of each group
    dict for {label arrivals} $measured {
      if {[llength $arrivals] <= 2 * $listed} {
        set lists [list "$label, every sink" $arrivals]
      } else {
        set lists [list "$label, earliest" [lrange $arrivals 0 [expr {$listed - 1}]] \
                        "$label, latest" [lrange $arrivals end-[expr {$listed - 1}] end]]
      }
      foreach {title entries} $lists {
        puts $out $title
        foreach entry $entries {
          puts $out [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
      }
      puts $out ""
    }

    # Tree paths to the earliest and latest registers of the top and of the
    # partitions together, and to each partition's clock pin
    set ends {}
    if {[dict exists $measured "top registers"]} {
      set top_arrivals [dict get $measured "top registers"]
      lappend ends "top registers, earliest" [lindex $top_arrivals 0 2]
      lappend ends "top registers, latest" [lindex $top_arrivals end 2]
    }
    set part_arrivals {}
    foreach instance $instances {
      if {[dict exists $measured "$instance registers"]} {
        lappend part_arrivals {*}[dict get $measured "$instance registers"]
      }
    }
    if {[llength $part_arrivals] > 0} {
      set part_arrivals [lsort -real -index 1 $part_arrivals]
      lappend ends "partition registers, earliest" [lindex $part_arrivals 0 2]
      lappend ends "partition registers, latest" [lindex $part_arrivals end 2]
    }
    if {"boundary" in $expected && [dict exists $measured boundary]} {
      foreach entry [dict get $measured boundary] {
        lappend ends "boundary" [lindex $entry 2]
      }
    }
    foreach {label pin} $ends {
      puts $out "Tree path to [get_full_name $pin] ($label)"
      puts $out [format "  %9s %9s  %-24s %s" arrival stage cell pin]
      foreach stage [tree_path $pin $clock] {
        lassign $stage name cell arrival step
        puts $out [format "  %9s %9s  %-24s %s" $arrival $step $cell $name]
      }
      puts $out ""
    }
  }
}

foreach fault $faults {
  puts $out "FAULT $fault"
}
close $out

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "clock report: $fault"
  }
  error "clock report: [llength $faults] faults at $corner, see $report_file"
}

# Summary rows, written only for a run without faults
set csv [open $summary_file w]
puts $csv "corner,mode,clock,group,sinks,min_ps,mean_ps,max_ps,skew_ps"
foreach row $rows {
  lassign $row row_corner mode clock label count low mean high skew
  puts $csv [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $row_corner $mode $clock $label $count $low $mean $high $skew]
}
close $csv
puts "clock report: done, [llength $rows] groups at $corner"
