# =============================================================================
# spares.tcl : spare cell groups for metal-only fixes
# =============================================================================

# Sourced by place.tcl after global placement. Every spare carries the prefix
# eco_spare_, which no RTL name contains, and is LOCKED at once: the later
# stages legalise thousands of new cells around them with detailed_placement,
# which moves any cell that is only PLACED.

set spare_prefix  eco_spare_
set spare_columns 8
set spare_rows    6
set spare_mix {
  INVx2_ASAP7_75t_L    inv     2
  BUFx2_ASAP7_75t_L    buf     1
  NAND2x1_ASAP7_75t_L  nand2   2
  NOR2x1_ASAP7_75t_L   nor2    2
  AOI21x1_ASAP7_75t_L  aoi21   1
  OAI21x1_ASAP7_75t_L  oai21   1
  XOR2x1_ASAP7_75t_L   xor2    1
  DFFHQNx1_ASAP7_75t_L dff     2
}
set spare_tie TIELOx1_ASAP7_75t_L

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set rows  [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]

foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] >= 0} {
    utl::error FLW 80 "[$inst getName] already carries the spare prefix $spare_prefix."
  }
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# Macros with their halo and the hard blockages between macro pairs. A grid
# point inside one moves down to 3 um below it, into the rows beneath.
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstructions [list [$box xMin] [expr {[$box yMin] - [dbu 2.0]}] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc obstruction_at {x y} {
  foreach box $::obstructions {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      return $box
    }
  }
  return {}
}

# Fixed cells (taps) in each row, as x intervals
set fixed_in_row {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_in_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {row x width} {
  set y [[$row getBBox] yMin]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $::fixed_in_row $y]} {
      foreach span [dict get $::fixed_in_row $y] {
        lassign $span xl xh
        if {$x < $xh && $x + $width > $xl} {
          set x $xh
          set moved 1
        }
      }
    }
    foreach span [dict get $::taken $y] {
      lassign $span xl xh
      if {$x < $xh && $x + $width > $xl} {
        set x $xh
        set moved 1
      }
    }
  }
  return $x
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set taken {}
foreach row $rows {
  dict set taken [[$row getBBox] yMin] {}
}

set clock_net [[$block findBTerm clk] getNet]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set plan [open $report_dir/3_place_spares.txt w]
puts $plan "# name master x y orient group_x group_y (DBU), written by flow/scripts/spares.tcl"
set groups 0
set cells  0

for {set column 0} {$column < $spare_columns} {incr column} {
  for {set line 0} {$line < $spare_rows} {incr line} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
    if {$line == 0} {
      set last_y -1e9
    }
    set box [obstruction_at $x $y]
    if {$box ne {}} {
      set y [expr {[lindex $box 1] - [dbu 3.0]}]
      if {[obstruction_at $x $y] ne {} || $y - $last_y < $pitch_y / 2} {
        puts "Spare group at column $column, line $line left out: under a macro."
        continue
      }
    }
    set last_y $y

    # Two neighbouring rows, each cell to the row with the shorter run so far.
    # Rows beside the macros are cut, so only the pieces that span x count.
    set spanning {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMin] + [dbu 5.0] <= $x && [$box xMax] - [dbu 5.0] >= $x} {
        lappend spanning $row
      }
    }
    set index 0
    while {$index < [llength $spanning] - 2 && [[[lindex $spanning [expr {$index + 1}]] getBBox] yMin] <= $y} {
      incr index
    }
    set pair [lrange $spanning $index [expr {$index + 1}]]
    set name [format "%sg%d_%d" $spare_prefix $column $line]
    set members {}
    foreach {master_name kind count} $spare_mix {
      for {set k 0} {$k < $count} {incr k} {
        lappend members [list $master_name ${name}_${kind}_$k]
      }
    }
    lappend members [list $spare_tie ${name}_tie]
    set runs [dict create 0 {} 1 {}]
    set widths [dict create 0 0 1 0]
    foreach member [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $a 0]] getWidth] - [[[ord::get_db] findMaster [lindex $b 0]] getWidth]}}}} $members] {
      set side [expr {[dict get $widths 0] <= [dict get $widths 1] ? 0 : 1}]
      dict lappend runs $side $member
      dict incr widths $side [[$db findMaster [lindex $member 0]] getWidth]
    }

    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    foreach side {0 1} {
      set row [lindex $pair $side]
      set row_y [[$row getBBox] yMin]
      set cursor [expr {$x - [dict get $widths $side] / 2}]
      set cursor [expr {[[$row getBBox] xMin] + ($cursor - [[$row getBBox] xMin]) / $site_width * $site_width}]
      foreach member [dict get $runs $side] {
        lassign $member master_name inst_name
        set master [$db findMaster $master_name]
        set cursor [free_x $row $cursor [$master getWidth]]
        if {$cursor + [$master getWidth] > [[$row getBBox] xMax]} {
          utl::error FLW 81 "Spare $inst_name runs past the end of its row."
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus LOCKED
        puts $plan [format "%s %s %d %d %s %d %d" $inst_name $master_name $cursor $row_y \
          [$inst getOrient] $x $y]
        dict lappend taken $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]
        set cursor [expr {$cursor + [$master getWidth]}]

        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$master_name eq $spare_tie} {
            $term connect $tie_net
          } elseif {[$mterm getName] eq "CLK"} {
            $term connect $clock_net
          } elseif {[$term isInputSignal]} {
            $term connect $tie_net
          }
        }
        incr cells
      }
    }
    incr groups
  }
}
close $plan

# Supplies are joined before dont_touch, which global_connect respects. A
# dont_touch flop stops the tree builder, so the flops get it once their
# clock is built (cts.tcl).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}*_tie_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAP* [[$inst getMaster] getName]]} {
    incr placed
  }
}
puts [format "Spare cells      %d in %d groups, %.2f %% of %d placed cells" \
  $cells $groups [expr {100.0 * $cells / $placed}] $placed]
