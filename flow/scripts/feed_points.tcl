# =============================================================================
# feed_points.tcl : supply feed points on the M7 straps
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $flow_out/2_1_pdn.odb

set block [ord::get_db_block]

# Points sit where an M6 strap of the same net crosses an M7 strap, so the
# supply enters right above the via stacks. Further points split any stretch
# longer than the spacing, and each end of a strap is at most half the spacing
# from its nearest point.
set spacing 20.0
set layer   M7

proc net_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}

proc strap_points {crossings low high spacing} {
  set points [lsort -real -unique $crossings]
  if {[llength $points] == 0 || [lindex $points 0] - $low > $spacing / 2} {
    set points [linsert $points 0 [expr {min($low + $spacing / 2, ($low + $high) / 2)}]]
  }
  if {$high - [lindex $points end] > $spacing / 2} {
    lappend points [expr {$high - $spacing / 2}]
  }
  set filled $points
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set parts [expr {int(ceil(($to - $from) / $spacing))}]
    for {set k 1} {$k < $parts} {incr k} {
      lappend filled [expr {$from + $k * ($to - $from) / $parts}]
    }
  }
  return [lsort -real -unique $filled]
}

set output [open $flow_out/feed_points.toml w]
puts $output "# feed_points.toml : M7 supply feed points, written by flow/scripts/feed_points.tcl"
puts $output ""
puts $output "\[power\]"
foreach name {VDD VSS} {
  set net     [$block findNet $name]
  set crosses [net_boxes $net M6]
  set lines   {}
  foreach strap [lsort -real -index 0 [net_boxes $net $layer]] {
    lassign $strap xl yl xh yh
    set x [expr {($xl + $xh) / 2}]
    set crossings {}
    foreach cross $crosses {
      lassign $cross cxl cyl cxh cyh
      if {$cxl <= $x && $cxh >= $x} {
        lappend crossings [expr {($cyl + $cyh) / 2}]
      }
    }
    foreach y [strap_points $crossings $yl $yh $spacing] {
      lappend lines [format {  ["%s", %.3f, %.3f]} $layer $x $y]
    }
  }
  puts $output "sources.$name = \["
  puts $output [join $lines ",\n"]
  puts $output "\]"
  puts [format "%-4s %4d feed points" $name [llength $lines]]
}
close $output
