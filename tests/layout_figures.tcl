# =============================================================================
# layout_figures.tcl : SLVT share, utilization, scan chains, feed points
# =============================================================================

set failures 0

proc result {ok item detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc note {label item detail} {
  puts [format "%-4s  %-28s %s" $label $item $detail]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set root [file normalize [file join [file dirname [info script]] ..]]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  database                     CHECK_DB names no database"
  puts "LAYOUT FIGURES FAIL (1 items)"
  exit 1
}
read_db $::env(CHECK_DB)
puts "Database $::env(CHECK_DB)"

set block [ord::get_db_block]
set tolerance 0.001

# -----------------------------------------------------------------------------
# Standard cells
# -----------------------------------------------------------------------------

# Taps, fill and decap are physical cells without a function, so they count
# in neither figure of the SLVT share. Decap and fill share the LEF class
# CORE SPACER and are told apart by name.
set cells     0
set slvt      0
set taps      0
set fill      0
set decap     0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DECAP* $name]} {
    incr decap
    continue
  }
  if {[$master isFiller] || [string match FILLER* $name]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
result [expr {$cells > 0 && $share <= 28.0}] "SLVT share" \
  [format "%.2f %% (%d of %d cells), limit 28 %%; left out %d taps, %d fill, %d decap" \
    $share $slvt $cells $taps $fill $decap]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells with taps and without fill or decap, plus macros, over the
# core area. The 56 % of the outline holds at RTL freeze and is shown here for
# comparison only.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note INFO "utilization" \
  [format "%.2f %% (cells %.1f + macros %.1f over core %.1f um2), 56 %% at RTL freeze" \
    $utilization $cell_area $macro_area $core_area]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Inputs by which a chain passes through a cell, and the output it leaves by.
# Buffers and inverters are followed only until the chain's next scan flop,
# lockup latch or scan_out port turns up behind them.
proc link_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name   [$master getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match SDFH* $name] && $pin eq "SI"} {
    return flop
  }
  if {[string match DLL* $name] && $pin eq "D"} {
    return lockup
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name] && $pin eq "A"} {
    return repeater
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns the next chain cell input, or the scan_out port, behind a net.
proc next_link {net} {
  set targets {}
  set ports   {}
  set visited [dict create $net 1]
  set nets    [list $net]
  while {[llength $nets] > 0 && [dict size $visited] < 5000} {
    set next {}
    foreach current $nets {
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          lappend ports [$port getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [link_kind $iterm] {
          flop -
          lockup {
            lappend targets $iterm
          }
          repeater {
            set out [output_net [$iterm getInst]]
            if {$out ne "NULL" && ![dict exists $visited $out]} {
              dict set visited $out 1
              lappend next $out
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list $targets $ports]
}

# Spare flops are never scan flops, whatever their master.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match eco_spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# First stages of sync_2ff and reset_sync
set first_stages {}
foreach name [dict keys $scan_flops] {
  if {[regexp {(^|\.)u_[^.]*sync[^.]*\.stage_1_q} $name]} {
    lappend first_stages $name
  }
}

set check_scan [expr {![info exists ::env(CHECK_SCAN)] || $::env(CHECK_SCAN) ne "0"}]
if {!$check_scan} {
  note N/A "scan chains" "left out by CHECK_SCAN=0"
} else {
  set lengths {}
  set broken  {}
  set ends_on_first_stage {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length  0
    set lockups 0
    set last    ""
    set end     ""
    set visited {}
    if {$net eq "NULL"} {
      set end "scan_in\[$chain\] drives nothing"
    }
    while {$end eq ""} {
      set after [expr {$last eq "" ? "scan_in" : $last}]
      if {$net eq "NULL"} {
        set end "open after $after"
        break
      }
      lassign [next_link $net] targets ports
      if {[llength $targets] == 0 && $ports eq [list "scan_out\[$chain\]"]} {
        break
      }
      if {[llength $targets] != 1 || [llength $ports] > 0} {
        set end "[llength $targets] cells and ports '$ports' after $after"
        break
      }
      set iterm [lindex $targets 0]
      set inst  [$iterm getInst]
      set name  [$inst getName]
      if {[dict exists $visited $name]} {
        set end "loop at $name"
        break
      }
      dict set visited $name 1
      if {[link_kind $iterm] eq "lockup"} {
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict get $scan_flops $name] > 0} {
        set end "$name is in another chain too"
        break
      }
      dict incr scan_flops $name
      incr length
      set last $name
      set net [[$inst findITerm QN] getNet]
    }
    if {$end ne ""} {
      lappend broken $chain
    }
    if {$last in $first_stages} {
      lappend ends_on_first_stage "$chain ($last)"
    }
    lappend lengths $length
    puts [format "      chain %2d  %5d flops  %d lockup  %s" $chain $length $lockups \
      [expr {$end eq "" ? "ends on $last" : "broken: $end"}]]
  }

  set unchained 0
  dict for {name count} $scan_flops {
    if {$count == 0} {
      incr unchained
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set spread   [expr {$shortest > 0 ? 100.0 * ($longest / double($shortest) - 1.0) : 100.0}]
  result [expr {[llength $broken] == 0}] "scan chains end at scan_out" \
    "[expr {16 - [llength $broken]}] of 16 chains, broken: $broken"
  result [expr {$unchained == 0 && [dict size $scan_flops] > 0}] "every scan flop in a chain" \
    "$unchained of [dict size $scan_flops] outside the chains"
  result [expr {$shortest > 0 && $spread <= 10.0}] "chain lengths within 10 %" \
    [format "%d to %d flops, %.2f %% apart" $shortest $longest $spread]
  result [expr {[llength $first_stages] > 0 && [llength $ends_on_first_stage] == 0}] \
    "chain ends off synchronizers" \
    "[llength $first_stages] synchronizer first stages, chains ending on one: $ends_on_first_stage"
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# Along every M7 strap of a supply, consecutive feed points are at most 20 um
# apart and each end of the strap is at most 10 um from its nearest point, as
# feed_points.tcl places them. A point that lies on no strap of its net fails.
set feed_file [expr {[info exists ::env(FEED_POINTS)] ? $::env(FEED_POINTS) :
                     [file join $root signoff ring_stop.power.toml]}]
set spacing 20.0
set points  {}
if {[catch {
  exec python3 -c {
import sys
import tomllib
with open(sys.argv[1], "rb") as source:
    sources = tomllib.load(source)["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, x, y)
} $feed_file
} listing]} {
  result 0 "feed points" "cannot read $feed_file: [lindex [split $listing \n] end]"
} else {
  foreach line [split $listing "\n"] {
    lassign $line net layer x y
    dict lappend points $net [list $layer $x $y]
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    if {$net ne "NULL"} {
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
          }
        }
      }
    }
    set listed [expr {[dict exists $points $net_name] ? [dict get $points $net_name] : {}}]
    set placed  {}
    set empty   0
    set largest_gap 0.0
    set largest_end 0.0
    foreach strap $straps {
      lassign $strap xl yl xh yh
      set vertical [expr {$yh - $yl >= $xh - $xl}]
      set along {}
      foreach point $listed {
        lassign $point layer x y
        if {$layer eq "M7" &&
            $x >= $xl - $tolerance && $x <= $xh + $tolerance &&
            $y >= $yl - $tolerance && $y <= $yh + $tolerance} {
          lappend along [expr {$vertical ? $y : $x}]
          dict set placed $point 1
        }
      }
      if {[llength $along] == 0} {
        incr empty
        continue
      }
      set along [lsort -real $along]
      set low   [expr {$vertical ? $yl : $xl}]
      set high  [expr {$vertical ? $yh : $xh}]
      set largest_end [expr {max($largest_end, [lindex $along 0] - $low, $high - [lindex $along end])}]
      foreach from [lrange $along 0 end-1] to [lrange $along 1 end] {
        set largest_gap [expr {max($largest_gap, $to - $from)}]
      }
    }
    set off [expr {[llength $listed] - [dict size $placed]}]
    result [expr {[llength $straps] > 0 && $empty == 0 && $off == 0 &&
                  $largest_gap <= $spacing + $tolerance && $largest_end <= $spacing / 2 + $tolerance}] \
      "feed points $net_name" \
      [format "%d M7 straps, %d points, largest gap %.3f um, largest end %.3f um, %d straps without, %d off straps" \
        [llength $straps] [llength $listed] $largest_gap $largest_end $empty $off]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "LAYOUT FIGURES FAIL ($failures items)"
  exit 1
}
puts "LAYOUT FIGURES PASS"
exit 0
