# ============================================================================
# grid.tcl  Top power grid from the bump checkerboard
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strap plan
# Each strap request is also written to grid_plan.txt with the box of its
# grid, because the grid generator drops a strap too near another without a
# message. scripts/check_grid.py counts the DEF's straps against this plan.
set strap_plan [open $results/grid_plan.txt w]
puts $strap_plan "# grid, its box in um (x0 y0 x1 y1), add_pdn_stripe options"

proc add_planned_stripe {args} {
  set grid [lindex $args [expr {[lsearch -exact $args -grid] + 1}]]
  set box $::strap_area($grid)
  set area {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend area [format %.3f [expr {double($value) / $::dbu}]]
  }
  puts $::strap_plan [concat [list $grid] $area $args]
  add_pdn_stripe {*}$args
}

# ---------------------------------------------------------------- strap groups
# M9 is limited to 2.0 um a strap (deck rule M9.W.5), and the grid
# generator drops, without a message, a strap that lies 2.0 um or less from
# another strap of its layer. Every half bump pitch therefore holds a group
# of six 2.0 um straps at a pitch of 4.166 um: three of VDD west of the
# group's centre and three of VSS east of it, every gap (between straps of
# a net, between the nets and between groups) 2.166 or 2.168 um. A group is
# centred on every bump column, so each bump's pad lands on two straps of
# its net (VDD under the west half of the pad, VSS under the east half),
# and another group stands between the columns. The straps cover 48% of
# the core.
set group_width      2.0
set group_count      3
set group_pitch      [expr {$bump_pitch / 2.0}]
set group_step       [expr {floor(1000.0 * $group_pitch / (2 * $group_count)) / 1000.0}]
set group_gap        [expr {floor(1000.0 * ($group_pitch - 2 * ($group_count - 1) * $group_step
                                           - 2 * $group_width) / 4.0) / 1000.0}]

# Centres of the straps of one group, the first of each net nearest the
# bump centre, as offsets from the core origin.
proc add_bump_groups {grid layer first origin} {
  set step $::group_step
  set near [expr {$::group_gap + $::group_width / 2.0}]
  for {set strap 0} {$strap < $::group_count} {incr strap} {
    set vdd [expr {$first - $near - $strap * $step - $origin}]
    set vss [expr {$first + $near + $strap * $step - $origin}]
    add_planned_stripe -grid $grid -layer $layer -width $::group_width -pitch $::group_pitch \
      -offset $vdd -nets VDD
    add_planned_stripe -grid $grid -layer $layer -width $::group_width -pitch $::group_pitch \
      -offset $vss -nets VSS
  }
}

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE
set strap_area(core) [[block] getCoreArea]
add_planned_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_planned_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_planned_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.30
add_planned_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_planned_stripe -grid core -layer M7 -width 0.544 -spacing 0.6   -pitch 10.8 -offset 1.0

# M8 carries the current across the bump columns, so it runs at its 2 um
# width limit over the whole core, VSS lowest.
add_planned_stripe -grid core -layer M8 -width 2.0 -pitch 8.4 -offset 1.0 -nets VSS
add_planned_stripe -grid core -layer M8 -width 2.0 -pitch 8.4 -offset 5.2 -nets VDD

add_bump_groups core M9 $bump_x0 $core_x0

# The groups start at the first bump column, which leaves the west edge
# strip without VSS, so the VSS straps of the group half a pitch further
# west fill it, as far as they lie inside the core.
set edge_first [expr {$bump_x0 - $group_pitch + $group_gap + $group_width / 2.0}]
for {set strap 0} {$strap < $group_count} {incr strap} {
  set centre [expr {$edge_first + $strap * $group_step}]
  if {$centre - $group_width / 2.0 >= $core_x0} {
    add_planned_stripe -grid core -layer M9 -width $group_width -pitch $group_pitch \
      -offset [expr {$centre - $core_x0}] -number_of_straps 1 -nets VSS
  }
}

# pdngen's default cuts break the via spacing rules above M6, so the cut
# pitch is given for those connections.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- partitions
# The partitions' supply pins are their M6 straps, met by the top's M7 at
# twice the core's density. A grid of a partition replaces the core's M7
# over it, so it carries the core's M7 straps as well as those between.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "kve_part"} {
    continue
  }
  set name [$inst getName]
  set part_x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  set phase [expr {fmod($core_x0 + 1.0 - $part_x + 5.4 * 1000, 5.4)}]
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name -halo {0 0 0 0}
  set strap_area($name) [$inst getBBox]
  add_planned_stripe -grid $name -layer M7 -width 0.544 -spacing 0.6 -pitch 5.4 -offset $phase
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# ---------------------------------------------------------------- slot maps
define_pdn_grid -name maps -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.08 1.08}
add_pdn_connect -grid maps -layers {M4 M5}

close $strap_plan
