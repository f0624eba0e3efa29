# =============================================================================
# spare_check.tcl : spare cells against their placement plan
# =============================================================================

set lines    {}
set failures 0

proc emit {line} {
  global lines
  lappend lines $line
  puts $line
}

proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  emit [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc note {item detail} {
  emit [format "%-4s  %-28s %s" INFO $item $detail]
}

proc sample {names} {
  if {[llength $names] == 0} {
    return none
  }
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# A verdict without the flow settings goes to the terminal only.
proc verdict {} {
  global failures lines
  if {$failures > 0} {
    emit "SPARE CHECK FAIL ($failures items)"
  } else {
    emit "SPARE CHECK PASS"
  }
  if {[info exists ::report_dir]} {
    set handle [open $::report_dir/spare_check.rpt w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  exit [expr {$failures > 0 ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set missing {}
foreach name {CHECK_DB SPARE_PLAN PLATFORM_DIR LIB_DIR FLOW_OUT REPORT_DIR THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  result 0 "environment" "not set: $missing"
  verdict
}

set here [file dirname [info script]]
source [file join $here .. flow scripts load.tcl]
source [file join $here .. flow scripts stage_common.tcl]

foreach name {CHECK_DB SPARE_PLAN} {
  if {![file readable $::env($name)]} {
    result 0 "input files" "$name names no readable file: $::env($name)"
    verdict
  }
}
# Spares that a metal-only fix has wired are listed by the fix. They keep
# their place, status and dont_touch, and leave only the tie and open-output
# items.
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file readable $::env(SPARE_USED)]} {
    result 0 "input files" "SPARE_USED names no readable file: $::env(SPARE_USED)"
    verdict
  }
  set handle [open $::env(SPARE_USED)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      dict set used [lindex $line 0] 1
    }
  }
  close $handle
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set prefix eco_spare_
set check_flop_touch [expr {![info exists ::env(CHECK_SPARE_FLOP_DONT_TOUCH)] ||
                            $::env(CHECK_SPARE_FLOP_DONT_TOUCH) ne "0"}]
emit "Database $::env(CHECK_DB)"
emit "Plan     $::env(SPARE_PLAN)"
if {[dict size $used] > 0} {
  emit "Used     $::env(SPARE_USED) ([dict size $used] spares)"
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

set plan       {}
set group_of   {}
set kind_of    {}
set group_points {}
set unparsed   {}
set number     0
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields name master x y orient group_x group_y
  if {[llength $fields] != 7 ||
      ![regexp "^(${prefix}g\\d+_\\d+)_(tie|(\[a-z0-9\]+)_\\d+)\$" $name -> group member kind] ||
      ![string is integer -strict $x] || ![string is integer -strict $y] ||
      ![string is integer -strict $group_x] || ![string is integer -strict $group_y] ||
      [dict exists $plan $name]} {
    lappend unparsed "line $number"
    continue
  }
  if {$member eq "tie"} {
    set kind tie
  }
  dict set plan $name [list $master $x $y $orient]
  dict set group_of $name $group
  dict set kind_of $name $kind
  dict set group_points $group [list $group_x $group_y]
}
close $handle
result [expr {[llength $unparsed] == 0 && [dict size $plan] > 0}] "plan read" \
  [format "%d spares in %d groups, unparsed: %s" [dict size $plan] [dict size $group_points] \
    [expr {[llength $unparsed] ? [sample $unparsed] : "none"}]]
if {[dict size $plan] == 0} {
  verdict
}

# -----------------------------------------------------------------------------
# Placement against the plan
# -----------------------------------------------------------------------------

set absent {}
set moved  {}
foreach name [dict keys $plan] {
  lassign [dict get $plan $name] master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend absent $name
    continue
  }
  lassign [$inst getLocation] at_x at_y
  if {[[$inst getMaster] getName] ne $master || $at_x != $x || $at_y != $y ||
      [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "LOCKED"} {
    lappend moved "$name ([[$inst getMaster] getName] $at_x $at_y [$inst getOrient] [$inst getPlacementStatus])"
  }
}
result [expr {[llength $absent] == 0 && [llength $moved] == 0}] "spares as planned" \
  "[dict size $plan] in the plan, [llength $absent] missing ([sample $absent]), [llength $moved] changed ([sample $moved])"

set spares   {}
set unlisted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${prefix}* $name]} {
    if {[dict exists $plan $name]} {
      lappend spares $inst
    } else {
      lappend unlisted $name
    }
  }
}
result [expr {[llength $unlisted] == 0}] "no spares off the plan" \
  "[llength $unlisted] unlisted ([sample $unlisted])"

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Walks back through buffers, inverters and clock gates to an input port.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc signal_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend terms $term
    }
  }
  return $terms
}

set off_tie   {}
set off_clock {}
set loaded    {}
set expected  {}
set unknown_used {}
foreach name [dict keys $used] {
  if {![dict exists $plan $name]} {
    lappend unknown_used $name
  }
}
result [expr {[llength $unknown_used] == 0}] "used spares in the plan" \
  "[dict size $used] listed, [llength $unknown_used] not planned spares ([sample $unknown_used])"

foreach inst $spares {
  set name  [$inst getName]
  set group [dict get $group_of $name]
  set tie   ${group}_tie_net
  if {[dict exists $used $name]} {
    continue
  }
  foreach term [signal_terms $inst] {
    set pin  [[$term getMTerm] getName]
    set net  [$term getNet]
    set full $name/$pin
    if {[dict get $kind_of $name] eq "tie"} {
      if {[$term isOutputSignal]} {
        dict lappend expected $tie $full
      }
    } elseif {$pin eq "CLK"} {
      set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
      if {$source ne "clk"} {
        lappend off_clock "$full from '$source'"
      }
    } elseif {[$term isInputSignal]} {
      dict lappend expected $tie $full
      if {$net eq "NULL" || [$net getName] ne $tie} {
        lappend off_tie "$full on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend loaded "$full on [$net getName]"
    }
  }
}
result [expr {[llength $off_tie] == 0}] "inputs on group tie nets" \
  "[llength $off_tie] off ([sample $off_tie])"
result [expr {[llength $off_clock] == 0}] "spare flops clocked from clk" \
  "[llength $off_clock] not ([sample $off_clock])"

set tie_faults {}
dict for {group point} $group_points {
  set tie  ${group}_tie_net
  set net  [$block findNet $tie]
  if {$net eq "NULL"} {
    lappend tie_faults "$tie missing"
    continue
  }
  set wanted [expr {[dict exists $expected $tie] ? [lsort [dict get $expected $tie]] : {}}]
  set found  [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
  if {$found ne $wanted} {
    set extra {}
    set short {}
    foreach pin $found {
      if {$pin ni $wanted} {
        lappend extra $pin
      }
    }
    foreach pin $wanted {
      if {$pin ni $found} {
        lappend short $pin
      }
    }
    lappend tie_faults "$tie extra {[sample $extra]} missing {[sample $short]}"
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend tie_faults "$tie reaches a port"
  }
}
result [expr {[llength $tie_faults] == 0}] "tie nets hold their group" \
  "[dict size $group_points] nets, [llength $tie_faults] wrong ([sample $tie_faults])"
result [expr {[llength $loaded] == 0}] "outputs open" \
  "[llength $loaded] connected ([sample $loaded])"

# -----------------------------------------------------------------------------
# dont_touch
# -----------------------------------------------------------------------------

set touchable {}
set flops_left 0
foreach inst $spares {
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {!$check_flop_touch && [dict get $kind_of [$inst getName]] eq "dff"} {
    incr flops_left
    continue
  }
  lappend touchable [$inst getName]
}
dict for {group point} $group_points {
  set net [$block findNet ${group}_tie_net]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend touchable [$net getName]
  }
}
result [expr {[llength $touchable] == 0}] "dont_touch" \
  [format "%d cells or tie nets without (%s)%s" [llength $touchable] [sample $touchable] \
    [expr {$check_flop_touch ? "" : ", $flops_left flops left out by CHECK_SPARE_FLOP_DONT_TOUCH=0"}]]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set by_kind {}
foreach inst $spares {
  dict incr by_kind [dict get $kind_of [$inst getName]]
}
note "spares by kind" [join [lmap kind [lsort [dict keys $by_kind]] {string cat "$kind [dict get $by_kind $kind]"}] ", "]
note "groups" "[dict size $group_points] groups, [llength $spares] spares, [dict size $used] used by a fix"

# Placed cells leave out macros and every master without a signal pin (taps,
# fill and decap).
set physical     [physical_masters]
set placed       0
set cell_area    0.0
set spare_area   0.0
set macro_area   0.0
set registers    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] in $physical} {
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + $area}]
  if {[string match ${prefix}* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
set core [$block getCoreArea]
set room [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
note "physical-only masters" [sample $physical]
note "spare share" [format "%.2f %% (%d of %d placed cells)" \
  [expr {$placed ? 100.0 * [llength $spares] / $placed : 0.0}] [llength $spares] $placed]
note "utilization" [format "%.2f %% with spares, %.2f %% without (cell area over core less macros, %.1f um2)" \
  [expr {100.0 * $cell_area / $room}] [expr {100.0 * ($cell_area - $spare_area) / $room}] $room]

# Registers are the non-spare cells with a CLK pin, clock gates aside. The
# distance runs from the cell centre to the nearest group point.
set farthest 0.0
set farthest_name ""
foreach inst $registers {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set nearest 1e9
  dict for {group point} $group_points {
    lassign $point group_x group_y
    set nearest [expr {min($nearest, hypot($x - [um $group_x], $y - [um $group_y]))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
result [expr {[llength $registers] > 0 && $farthest <= 20.0}] "register to nearest group" \
  [format "%.2f um at most (%s) over %d registers, target about 15 um, limit 20 um" \
    $farthest $farthest_name [llength $registers]]

verdict
