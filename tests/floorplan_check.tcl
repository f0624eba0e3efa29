# =============================================================================
# floorplan_check.tcl : placed design held to the floorplan and scan plan
# =============================================================================

set failures 0

proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The flow's own settings come from the environment, as in the stages.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  database                     CHECK_DB names no database"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_xl [um [$die xMin]]
set die_yl [um [$die yMin]]
set die_xh [um [$die xMax]]
set die_yh [um [$die yMax]]
set tolerance 0.001

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set ratio [expr {($die_xh - $die_xl) / ($die_yh - $die_yl)}]
result [expr {abs($ratio - 2.0) <= 0.02}] "outline ratio" \
  [format "%.3f x %.3f um, %.3f to 1" [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}] $ratio]

# Cells, taps and macros over the core. The outline is fixed at 56 % of the
# routed design, and the tree and hold repair add to the placed figure.
set cell_area  0.0
set macro_area 0.0
set unplaced   0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization >= 48.0 && $utilization <= 60.0}] "utilization" \
  [format "%.2f %% (band 48 to 60), cells %.1f um2, macros %.1f um2" \
    $utilization $cell_area $macro_area]
result [expr {$unplaced == 0}] "every instance placed" "$unplaced unplaced"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macro_count [llength $macros]
result [expr {$macro_count == 14}] "macro count" "$macro_count"

# Pin edge of each macro: its pins are on the master's left edge, so R0 faces
# west and MY faces east.
set faces {}
set off_grid {}
set outside {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  dict set faces [$inst getName] [dict get {R0 west MY east} [$inst getOrient]]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      lappend off_grid [$inst getName]
    }
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] ||
      [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
result [expr {[llength $off_grid] == 0 && [llength $outside] == 0}] "macros on grid, in die" \
  "[llength $off_grid] off the grid, [llength $outside] outside"

set orientations {}
foreach inst $macros {
  dict incr orientations [$inst getOrient]
}
result [expr {[dict keys $orientations] in {{R0 MY} {MY R0}} &&
              [dict get $orientations R0] == 7 && [dict get $orientations MY] == 7}] \
  "macro orientations" "$orientations"

# Each east-facing macro has a west-facing partner whose pin edge lies across a
# channel of 5.5 to 6.5 um and overlaps it in height.
set by_x [lsort -real -index 1 [lmap inst $macros {list $inst [um [[$inst getBBox] xMin]]}]]
set pairs {}
set channels {}
foreach entry $by_x {
  set inst [lindex $entry 0]
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getOrient] ne "R0"} {
      continue
    }
    set gap [expr {[um [$other_box xMin]] - [um [$box xMax]]}]
    set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$gap > 0 && $gap < 8.0 && $overlap > 0} {
      lappend pairs [list [$inst getName] [$other getName]]
      lappend channels [format %.3f $gap]
    }
  }
}
set channel_ok [expr {[llength $pairs] == 7}]
foreach gap $channels {
  if {$gap < 5.5 || $gap > 6.5} {
    set channel_ok 0
  }
}
result $channel_ok "facing pairs and channels" "[llength $pairs] pairs, channels $channels um"

# Receive macros west of the centre line and inject macros east of it.
set centre [expr {($die_xl + $die_xh) / 2}]
set misplaced {}
foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set mid  [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set master [[$inst getMaster] getName]
  set receive [expr {$master eq "fakeregfile_128x64" ||
                     ($master eq "fakeregfile_32x46" && [regexp {(^|[^a-z])(rx|recv|receive)} $name])}]
  if {($receive && $mid > $centre) || (!$receive && $mid < $centre)} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] "receive west, inject east" \
  "[llength $misplaced] on the wrong side [lrange $misplaced 0 2]"

set row_west [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] xMin]}]]
set row_east [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] xMax]}]]
set clear_west [expr {$row_west - $die_xl}]
set clear_east [expr {$die_xh - $row_east}]
result [expr {$clear_west >= 15.0 - $tolerance && $clear_east >= 15.0 - $tolerance}] \
  "15 um clear strips" [format "%.3f um west, %.3f um east" $clear_west $clear_east]

set band_top [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] yMax]}]]
result [expr {[um [$core yMax]] - $band_top < 0.05}] "macro row flush north" \
  [format "%.3f um below the core edge" [expr {[um [$core yMax]] - $band_top}]]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No standard cell within 2 um below a macro, 0.5 um beside it, or in a channel.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - 0.5}] [expr {[um [$box yMin]] - 2.0}] \
    [expr {[um [$box xMax]] + 0.5}] [um [$box yMax]] [$inst getName]]
}
foreach pair $pairs {
  set left  [[$block findInst [lindex $pair 0]] getBBox]
  set right [[$block findInst [lindex $pair 1]] getBBox]
  lappend keepouts [list [um [$left xMax]] [expr {max([um [$left yMin]], [um [$right yMin]])}] \
    [um [$right xMin]] [um [$left yMax]] channel]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set xl [um [$box xMin]]
  set yl [um [$box yMin]]
  set xh [um [$box xMax]]
  set yh [um [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout kxl kyl kxh kyh
    if {$xl < $kxh - $tolerance && $xh > $kxl + $tolerance &&
        $yl < $kyh - $tolerance && $yh > $kyl + $tolerance} {
      incr intruders
      set example "[$inst getName] in [lindex $keepout 4]"
      break
    }
  }
}
result [expr {$intruders == 0}] "macro halos and channels" "$intruders cells inside $example"

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
result [expr {$taps > 0}] "tap cells" "$taps"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_box {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {box} {
  global die_xl die_yl die_xh die_yh tolerance
  lassign $box xl yl xh yh
  if {abs($xl - $die_xl) < $tolerance} { return west }
  if {abs($xh - $die_xh) < $tolerance} { return east }
  if {abs($yl - $die_yl) < $tolerance} { return south }
  if {abs($yh - $die_yh) < $tolerance} { return north }
  return inside
}

set wrong_side {}
set unplaced_pins {}
set north 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    lappend unplaced_pins $name
    continue
  }
  set edge [edge_of $box]
  switch -glob -- $name {
    ring_cw_in_*   -
    ring_ccw_out_* { set wanted west }
    ring_ccw_in_*  -
    ring_cw_out_*  { set wanted east }
    default        { set wanted south }
  }
  if {$edge eq "north"} {
    incr north
  }
  if {$edge ne $wanted} {
    lappend wrong_side "$name ($edge)"
  }
}
result [expr {[llength $unplaced_pins] == 0}] "every pin placed" "[llength $unplaced_pins] without a place"
result [expr {[llength $wrong_side] == 0}] "pin sides" \
  "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 2], $north on the north edge"

# A channel bit leaves on the east at exactly the height and layer at which
# it enters on the west, and the reverse for the counterclockwise channels.
set misaligned {}
set ring_layers {}
set pairs_checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^ring_(cw_in|ccw_out)_(.*)$} $name -> kind rest]} {
    continue
  }
  set partner [expr {$kind eq "cw_in" ? "ring_cw_out_$rest" : "ring_ccw_in_$rest"}]
  set west [pin_box $name]
  set east [pin_box $partner]
  incr pairs_checked
  if {$west eq "" || $east eq "" ||
      abs([lindex $west 1] - [lindex $east 1]) > $tolerance ||
      [lindex $west 4] ne [lindex $east 4]} {
    lappend misaligned $name
  }
  dict incr ring_layers [lindex $west 4]
}
result [expr {[llength $misaligned] == 0 && $pairs_checked == 1032}] "ring bit alignment" \
  "$pairs_checked pairs, [llength $misaligned] misaligned [lrange $misaligned 0 2]"
result [expr {[lsort [dict keys $ring_layers]] eq {M4 M6}}] "ring pin layers" "$ring_layers"

# Pins of one layer on one edge stand at least two tracks apart.
set crowded {}
foreach edge {west east south} {
  set by_layer {}
  foreach term [$block getBTerms] {
    set box [pin_box [$term getName]]
    if {$box eq "" || [edge_of $box] ne $edge} {
      continue
    }
    lassign $box xl yl xh yh layer
    dict lappend by_layer $layer [expr {$edge eq "south" ? ($xl + $xh) / 2 : ($yl + $yh) / 2}]
  }
  dict for {layer places} $by_layer {
    set pitch [um [[$tech findLayer $layer] getPitch]]
    set places [lsort -real $places]
    foreach low [lrange $places 0 end-1] high [lrange $places 1 end] {
      if {$high - $low < 2 * $pitch - $tolerance} {
        lappend crowded "$edge $layer [format %.3f $low]"
      }
    }
  }
}
result [expr {[llength $crowded] == 0}] "pin spacing two tracks" \
  "[llength $crowded] closer [lrange $crowded 0 2]"

set clock [pin_box clk]
set clock_offset [expr {$clock eq "" ? 1e9 : abs(([lindex $clock 0] + [lindex $clock 2]) / 2 - $centre)}]
result [expr {$clock_offset <= 0.05}] "clock at south centre" [format "%.3f um from the centre" $clock_offset]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set routing {}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
  if {[$layer getName] in {V7 M8 V8 M9 V9 Pad}} {
    lappend above [$layer getName]
  }
}
result [expr {[llength $above] == 0 && [lindex $routing end] eq "M7"}] "technology ends at M7" \
  "routing layers $routing"

set grid_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach layer_box [$via getBoxes] {
          dict set grid_layers [[$layer_box getTechLayer] getName] 1
        }
      } else {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
set grid_high {}
foreach name $grid_layers {
  if {$name in {V7 M8 V8 M9 V9 Pad}} {
    lappend grid_high $name
  }
}
result [expr {[llength $grid_high] == 0 && "M7" in $grid_layers}] "power grid M1 to M7" "$grid_layers"

set top_setting [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : ""}]
result [expr {$top_setting in $routing && $top_setting ne "" &&
              [lsearch $routing $top_setting] <= [lsearch $routing M7]}] \
  "flow routing top layer" "MAX_ROUTING_LAYER = $top_setting"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Spare flops are plain by design and skipped by name.
set plain 0
set scan {}
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match eco_spare_* [$inst getName]]} {
    incr spares [regexp {^S?DFF} $master]
  } elseif {[regexp {^DFF} $master]} {
    incr plain
  } elseif {[regexp {^SDF} $master]} {
    lappend scan $inst
  }
}
result [expr {$plain == 0 && [llength $scan] > 0}] "every flop a scan flop" \
  "[llength $scan] scan flops, $plain plain, $spares spare flops skipped"

# Chains are stitched once the scan_in ports drive anything. They are then
# traced from scan_in to scan_out through buffers, inverters and lockup
# latches, and their lengths must lie within 10 % of each other.
set scan_loads 0
for {set chain 0} {$chain < 16} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    incr scan_loads [llength [[$term getNet] getITerms]]
  }
}
if {$scan_loads == 0} {
  puts [format "%-4s  %-28s %s" "N/A" "scan chains" "not stitched: scan_in drives nothing yet"]
} else {
  set lengths {}
  set seen {}
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
      incr steps
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && $pin eq "SI"} {
          incr length
          dict incr seen [$inst getName]
          set next [[$inst findITerm QN] getNet]
          break
        }
        if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              set next [$out getNet]
            }
          }
          break
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    set end_ok 0
    if {$net ne "NULL"} {
      foreach out [$net getBTerms] {
        if {[$out getName] eq "scan_out\[$chain\]"} {
          set end_ok 1
        }
      }
    }
    if {!$end_ok} {
      lappend broken $chain
    }
    lappend lengths $length
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set twice 0
  dict for {name count} $seen {
    if {$count > 1} {
      incr twice
    }
  }
  result [expr {[llength $broken] == 0}] "scan chains end at scan_out" "broken chains: $broken"
  result [expr {[dict size $seen] == [llength $scan] && $twice == 0}] "every scan flop in one chain" \
    "[dict size $seen] of [llength $scan] in chains, $twice twice"
  result [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "chain lengths within 10 %" \
    "$shortest to $longest"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures items)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
