# ============================================================================
# bumps.tcl  Supply bump checkerboard and bump map
# ============================================================================

# Bumps stand on a square grid whose first column and row lie half a pitch
# from the die's west and south edges. A bump is VDD where its column and row
# indices add up to an even number, VSS where they add up to an odd one. No
# bump pad may touch the keep-out.
#
# The four partitions draw six sevenths of the power and stand along the
# south edge. Centred on the die, the array's first row lay 37.5 um from that
# edge, and the own spread-load check of run 23's DEF (workload power) found
# the top's worst drop at u_part0's south-west corner, 81 um from its nearest
# VSS bump: VSS 2.03%, VDD 1.54% against the 1.8% share. With the first row
# 25 um from the edge, the same check reads VSS 1.65% and VDD 1.29% there
# (runs/14_bump_rows.rst). The die's height leaves the last 50 um at the
# north edge, over the top's own logic, free of bumps.
set bump_columns     [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows        [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0          [expr {$bump_pitch / 2.0}]
set bump_y0          [expr {$bump_pitch / 2.0}]

proc overlaps {box x y half} {
  lassign $box x0 y0 x1 y1
  return [expr {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1}]
}

set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {[overlaps $keepout_box $x $y [expr {$bump_pad / 2.0}]]} {
      continue
    }
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list [format "B_%02d_%02d" $column $row] $net $x $y]
  }
}

# ---------------------------------------------------------------- bump map
# One line a bump: name, net, centre. The pad lands on the M9 straps of its
# own net, which run under the west half of the pad for VDD and the east
# half for VSS (see grid.tcl).
set map [open $results/bumps.txt w]
puts $map "# bump      net    x_um      y_um      pad_um"
foreach bump $bumps {
  lassign $bump name net x y
  puts $map [format "%-10s %-5s %9.3f %9.3f %7.1f" $name $net $x $y $bump_pad]
}
close $map
puts "bumps: [llength $bumps] written to $results/bumps.txt"
