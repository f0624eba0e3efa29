# =============================================================================
# eco_apply.tcl : threshold swaps applied to the routed database
# =============================================================================

set flow_out   $::env(FLOW_OUT)
set report_dir $::env(REPORT_DIR)

read_db $flow_out/5_2_route.odb
source [file join [file dirname [info script]] eco_names.tcl]

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

set handle [open $report_dir/5_3_eco_swaps.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set applied 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 73 "Swap '$line' names no instance or master."
  }
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  $inst swapMaster $master
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 74 "Swapping $name lost the wires of [$net getName]."
    }
  }
  incr applied
}
puts "ECO threshold swaps applied $applied"

# -----------------------------------------------------------------------------
# Supply via stacks at the router's last markers
# -----------------------------------------------------------------------------

# The detailed router can end with a few M3 spacing markers between a signal
# wire and the M3 pad of a via stack that joins an M5 strap to an M2 rail
# (run 13: three, each against VSS). Each of those rails crosses 23 VSS
# straps on M5, so such a stack is removed (its V2 to V4 vias and its M3
# pad); the rail and the strap stay fed through the other crossings.
proc marker_boxes {file} {
  set boxes {}
  if {![file exists $file]} {
    return $boxes
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {all type srcs x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    foreach supply {VSS VDD} {
      if {$type eq "Metal Spacing" && $layer eq "M3" && [lsearch -exact $srcs net:$supply] >= 0} {
        lappend boxes [list $supply [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
      }
    }
  }
  return $boxes
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set removed 0
set markers [marker_boxes $report_dir/5_2_route_drc.rpt]
foreach marker $markers {
  lassign $marker supply x0 y0 x1 y1
  set reach [dbu 0.05]
  set doomed {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach
          || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        if {[regexp {^VIA(23|34|45)_} $via]} {
          lappend doomed $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M3" && [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
        lappend doomed $box
      }
    }
  }
  if {[llength $doomed] == 0} {
    utl::error FLW 78 "No $supply via stack at the M3 marker ([join [lrange $marker 1 end] {, }])."
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  incr removed
}
puts "Supply via stacks removed at [llength $markers] M3 markers: $removed"

write_db $flow_out/5_3_eco.odb
