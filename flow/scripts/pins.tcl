# =============================================================================
# pins.tcl : ring pins bit-aligned west and east, tile pins south
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $flow_out/2_1_pdn.odb

set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set pin_length 0.2

proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  return [list [um [lindex $lines 0]] [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

proc bus_bits {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# -----------------------------------------------------------------------------
# Ring slots
# -----------------------------------------------------------------------------

# Every other M4 and every other M6 track from the bottom of the window up,
# merged by height. The west and east edges use the same list, so a bit sits
# at exactly the same height on both.
set window_bottom 2.5
set ring_count [llength [bus_bits ring_cw_in_*]]
incr ring_count [llength [bus_bits ring_ccw_out_*]]

set slots {}
foreach {layer pitch_tracks} {M4 2 M6 2} {
  lassign [track_grid $layer y] origin step
  set first [expr {int(ceil(($window_bottom - $origin) / $step))}]
  for {set k 0} {$k < $ring_count} {incr k} {
    lappend slots [list [expr {$origin + ($first + $pitch_tracks * $k) * $step}] $layer]
  }
}
set slots [lrange [lsort -real -index 0 $slots] 0 [expr {$ring_count - 1}]]
set window_top [lindex $slots end 0]

# -----------------------------------------------------------------------------
# Ring bit order
# -----------------------------------------------------------------------------

# From the top of the window down: data, request, snoop, response. In each
# class bit 0 comes first, and the two directions alternate bit by bit, the
# clockwise one above.
set west {}
set east {}
foreach class {dat req snp rsp} {
  foreach cw_in [bus_bits ring_cw_in_$class*] {
    set index [string range $cw_in [string length ring_cw_in_$class] end]
    lappend west $cw_in  ring_ccw_out_$class$index
    lappend east ring_cw_out_$class$index ring_ccw_in_$class$index
  }
}

set slot [expr {[llength $slots] - 1}]
foreach west_pin $west east_pin $east {
  lassign [lindex $slots $slot] y layer
  set width [[$tech findLayer $layer] getWidth]
  set size [list $pin_length [um $width]]
  place_pin -pin_name $west_pin -layer $layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size $size -force_to_die_boundary
  place_pin -pin_name $east_pin -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size $size -force_to_die_boundary
  incr slot -1
}

# -----------------------------------------------------------------------------
# South slots
# -----------------------------------------------------------------------------

# M5 tracks that clear the M5 straps reaching the south edge by a track, from
# the centre out to each corner. The clock takes the track nearest the centre.
set corner_keepout 3.0
lassign [track_grid M5 x] origin step
set blocked {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" &&
          [um [$box yMin]] < $die_height / 2} {
        lappend blocked [list [expr {[um [$box xMin]] - $step}] [expr {[um [$box xMax]] + $step}]]
      }
    }
  }
}

proc free_track {x} {
  global blocked
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

set centre_track [expr {round(($die_width / 2 - $origin) / $step)}]
set west_slots {}
set east_slots {}
for {set k 2} {$origin + ($centre_track - $k) * $step > $corner_keepout} {incr k} {
  set x [expr {$origin + ($centre_track - $k) * $step}]
  if {[free_track $x]} {
    lappend west_slots $x
  }
  set x [expr {$origin + ($centre_track + $k) * $step}]
  if {[free_track $x]} {
    lappend east_slots $x
  }
}

# -----------------------------------------------------------------------------
# South order
# -----------------------------------------------------------------------------

# Listed from the centre outwards. Eject ports lie under the receive macros to
# the west and inject ports under the inject macros to the east, with APB at
# the west end beside its clock and reset.
set west_order {}
foreach pattern {rst_n test_mode scan_en scan_in*
                 tile_eject_dat_* tile_eject_req_* tile_eject_snp_* tile_eject_rsp_*
                 apb_* pclk presetn} {
  lappend west_order {*}[bus_bits $pattern]
}
set east_order {}
foreach pattern {scan_out* tile_inject_dat_* tile_inject_req_* tile_inject_snp_* tile_inject_rsp_*} {
  lappend east_order {*}[bus_bits $pattern]
}

set m5_size [list [um [[$tech findLayer M5] getWidth]] $pin_length]
place_pin -pin_name clk -layer M5 -location [list [expr {$origin + $centre_track * $step}] [expr {$pin_length / 2}]] \
  -pin_size $m5_size -force_to_die_boundary

# Pins spread evenly over the free tracks of their side, never closer than two
# tracks.
foreach order [list $west_order $east_order] side_slots [list $west_slots $east_slots] {
  set ratio [expr {double([llength $side_slots]) / [llength $order]}]
  if {$ratio < 2} {
    utl::error FLW 20 "[llength $order] south pins do not fit [llength $side_slots] tracks."
  }
  set index 0
  foreach pin $order {
    set x [lindex $side_slots [expr {int($index * $ratio)}]]
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size $m5_size \
      -force_to_die_boundary
    incr index
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
  foreach pin [$term getBPins] {
    $pin setPlacementStatus LOCKED
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 21 "Pins without a place: [lrange $unplaced 0 9]"
}
puts [format "Ring pins        %6d a side, %.3f to %.3f um" [llength $west] \
  [lindex $slots 0 0] $window_top]
puts [format "South pins       %6d west, %d east, clock at %.3f um" \
  [llength $west_order] [llength $east_order] [expr {$origin + $centre_track * $step}]]

write_db $flow_out/2_2_pins.odb
