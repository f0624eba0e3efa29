# =============================================================================
# groute_probe.tcl : global route of the placed block, ring bus tracks
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $flow_out/3_place.odb ss

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/4_groute_congestion.rpt

# -----------------------------------------------------------------------------
# Horizontal tracks across vertical cuts
# -----------------------------------------------------------------------------

# Every vertical cut is crossed by the whole ring bus, so the guides that cross
# a cut on M4 and M6 are counted against the tracks of that layer, with and
# without the rows under the macro band.
set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set band_low   $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_low [expr {min($band_low, [um [[$inst getBBox] yMin]])}]
  }
}

set layers {M4 M6}
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set box [$guide getBox]
    dict lappend crossings $layer [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
  }
}

set report [open $report_dir/4_groute_tracks.rpt w]
puts $report [format "%8s  %-5s %9s %9s %7s %12s" "cut um" layer guides tracks "use %" "below band"]
foreach layer $layers {
  set pitch [um [[$tech findLayer $layer] getPitch]]
  set tracks       [expr {int($die_height / $pitch)}]
  set tracks_below [expr {int($band_low / $pitch)}]
  for {set cut 10.0} {$cut < $die_width - 5} {set cut [expr {$cut + 10.0}]} {
    set count 0
    set below 0
    foreach span [dict get $crossings $layer] {
      lassign $span low high y
      if {$low <= $cut && $high > $cut} {
        incr count
        if {$y < $band_low} {
          incr below
        }
      }
    }
    puts $report [format "%8.1f  %-5s %9d %9d %7.1f %5d of %5d" $cut $layer $count $tracks \
      [expr {100.0 * $count / $tracks}] $below $tracks_below]
  }
}
close $report

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Display options persist from one picture to the next, so each is set in full.
set resolution [expr {$die_width / 1600.0}]
save_image -resolution $resolution \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Instances/StdCells/*} true} \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  $report_dir/3_place.png

gui::set_heatmap Routing ShowLegend 1
foreach {layer name} {{} all M4 M4 M6 M6} {
  if {$layer ne ""} {
    gui::set_heatmap Routing Layer $layer
  }
  save_image -resolution $resolution \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Layers/*} false} \
    -display_option {{Instances/StdCells/*} false} \
    -display_option {{Nets/*} false} \
    $report_dir/4_groute_congestion_$name.png
}

write_db $flow_out/4_groute_probe.odb
