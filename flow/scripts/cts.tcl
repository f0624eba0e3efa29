# =============================================================================
# cts.tcl : clock trees, macro clocks and repair at SS and FF
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_stage $flow_out/3_5_scan.odb {ss ff}

set block [ord::get_db_block]

# The platform's clock wire RC (51 ohm/um) is far above that of M5, on which
# the trunks run.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# The builder would put the register files on a macro tree of their own with
# an arrival far from that of the flops. Their clock pins are taken off before
# the tree is built and joined to the register tree next to them afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sinks {}
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    set net  [$term getNet]
    if {$net eq "NULL"} {
      utl::error FLW 50 "[$inst getName]/$pin has no clock net."
    }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [[[$sink getInst] getMaster] findMTerm SI] ne "NULL"} {
        lappend sinks [$sink getInst]
      }
    }
    $term disconnect
  }
  lappend macros [list $inst $sinks]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Dummy loads are left out, since the builder finds no master for its
# CKINVDCx5p33 dummy with two corners loaded (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# The spare flops sit on the tree as sinks, so they take dont_touch only now
foreach inst [$block getInsts] {
  if {[string match eco_spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The builder balances the free registers against the latest clock gate, but
# the 145 gated branches spread over 45 ps among themselves. Each gate whose
# registers arrive more than 8 ps before the free registers at SS gets a
# buffer ahead of its clock pin, once a pass, so the early branches close up
# on the free ones. Port registers and chain links then see less skew.
set_propagated_clock [all_clocks]
set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_slack  8.0

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set delays_added 0
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set groups {}
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin times} $pins {
    set gate [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
    dict lappend groups $gate [sta::time_sta_ui [dict get $times ss]]
  }
  set free [dict get $groups ""]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set lifted 0
  dict for {gate times} $groups {
    if {$gate eq ""} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $mean > $gate_slack} {
      set name "[string map {. _ \\ {} \[ _ \] _} [$gate getName]]_delay_$pass"
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $gate_buffer $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr lifted
    }
  }
  puts [format "Gated branches, pass %d: free registers at %.1f ps, %d gates lifted" $pass $target $lifted]
  incr delays_added $lifted
  if {$lifted == 0} {
    break
  }
  detailed_placement
}

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------

# A clock pin of a register file loads 25 fF at the top of the macro, some
# 26 um above the rows. Each pin gets a buffer of its own below the macro, and
# each macro a feed buffer placed beside the tree buffer that it taps, so the
# tree sees one small load and no long wire. The branch is mostly wire and
# keeps its delay at FF while the tree shrinks, so the tap is taken on the
# path to the nearest flop where it brings the pins 20 ps ahead of the mean
# register arrival at FF. The write inputs then need few hold buffers against
# the macro's 50 ps hold, and the read path gains the time.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_lead   20.0

proc tree_path {leaf} {
  set path {}
  set net $leaf
  while {1} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend path [list $net $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

proc clock_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc register_mean {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}

proc add_buffer {name input output x y} {
  global block macro_buffer
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc tap {feed entry} {
  lassign $entry net driver
  set term [$feed findITerm A]
  $term disconnect
  $term connect $net
  $feed setLocation {*}[$driver getLocation]
  $feed setPlacementStatus PLACED
}

set hookups {}
foreach entry $macros {
  lassign $entry macro sinks
  lassign [[$macro findITerm wclk] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 1e12
  foreach sink $sinks {
    set box [$sink getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set path [tree_path [[$best findITerm CLK] getNet]]

  set name [string map {. _} [$macro getName]]
  set trunk [odb::dbNet_create $block "${name}_clock"]
  $trunk setSigType CLOCK
  set feed [add_buffer "${name}_clock_feed" [lindex $path 1 0] $trunk 0 0]
  tap $feed [lindex $path 1]
  foreach pin {rclk wclk} {
    set net [odb::dbNet_create $block "${name}_$pin"]
    $net setSigType CLOCK
    add_buffer "${name}_${pin}_buffer" $trunk $net $pin_x [expr {[[$macro getBBox] yMin] - [dbu 2.5]}]
    [$macro findITerm $pin] connect $net
  }
  lappend hookups [list $macro $feed $path 1]
}
detailed_placement

# Two passes: measure the lead at FF and move each tap up the path.
foreach pass {1 2} {
  estimate_parasitics -placement
  set mean [register_mean ff]
  set moved {}
  foreach hookup $hookups {
    lassign $hookup macro feed path level
    set arrival [expr {max([clock_arrival "[$macro getName]/rclk" ff], [clock_arrival "[$macro getName]/wclk" ff])}]
    set late [expr {$arrival - $mean + $macro_lead}]
    set driver_pin "[[lindex $path $level 1] getName]/Y"
    set target [expr {[clock_arrival $driver_pin ff] - $late}]
    while {$late > 0 && $level < [llength $path] - 1 && \
           [clock_arrival "[[lindex $path $level 1] getName]/Y" ff] > $target} {
      incr level
    }
    tap $feed [lindex $path $level]
    lappend moved [list $macro $feed $path $level]
  }
  set hookups $moved
  detailed_placement
}

estimate_parasitics -placement
set lines {}
foreach corner {ss ff} {
  set mean [register_mean $corner]
  foreach hookup $hookups {
    lassign $hookup macro feed path level
    foreach pin {rclk wclk} {
      dict lappend lines "[$macro getName]/$pin" [format "%+6.1f" [expr {[clock_arrival "[$macro getName]/$pin" $corner] - $mean}]]
    }
  }
}
puts "Macro clock pins against the mean register arrival (ps at SS and FF)"
foreach hookup $hookups {
  lassign $hookup macro feed path level
  foreach pin {rclk wclk} {
    puts [format "  %-58s %s %s  from %s" "[$macro getName]/$pin" {*}[dict get $lines "[$macro getName]/$pin"] \
      [[lindex $path $level 0] getName]]
  }
}

# -----------------------------------------------------------------------------
# Chain order on the tree
# -----------------------------------------------------------------------------

# A chain link is a bare wire from QN to SI, so any skew between the two flops
# lands on its hold check. Inside each chain and clock domain the flops are
# taken again nearest first, where a step to another leaf net counts 4 um and
# a flop clocked later than the one before it 0.3 um for each ps at FF. On
# the placed order 3,200 links missed a 5 ps hold margin at FF, against 1,200
# so, for 50 % more chain wire. The first and last flop of every domain
# segment stay, and with them the ports, the lockup latch and the chain
# lengths. Synchronizer pairs move as one.
set skew_weight  0.3
set leaf_penalty 4.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc link_length {members} {
  set length 0.0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc nearest_order {members} {
  global latency skew_weight leaf_penalty
  set units {}
  for {set k 0} {$k < [llength $members]} {incr k} {
    set inst [lindex $members $k]
    if {[string match *stage_1_q* [$inst getName]] && $k + 1 < [llength $members]} {
      lappend units [list $inst [lindex $members [incr k]]]
    } else {
      lappend units [list $inst]
    }
  }
  if {[llength $units] < 4} {
    return $members
  }
  set open {}
  foreach unit [lrange $units 1 end-1] {
    set head [lindex $unit 0]
    lappend open [list {*}[centre $head] [dict get $latency $head] $unit [[$head findITerm CLK] getNet]]
  }
  set ordered [lindex $units 0]
  set tail [lindex $ordered end]
  lassign [centre $tail] x y
  set time [dict get $latency $tail]
  set leaf [[$tail findITerm CLK] getNet]
  while {[llength $open] > 0} {
    set best 0
    set best_cost 1e12
    set index 0
    foreach entry $open {
      lassign $entry ux uy utime unit uleaf
      set cost [expr {abs($ux - $x) + abs($uy - $y) + $skew_weight * max(0.0, $utime - $time) + ($uleaf ne $leaf ? $leaf_penalty : 0.0)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
      incr index
    }
    set unit [lindex $open $best 3]
    set leaf [lindex $open $best 4]
    set open [lreplace $open $best $best]
    lappend ordered {*}$unit
    set tail [lindex $unit end]
    lassign [centre $tail] x y
    set time [dict get $latency $tail]
  }
  return [concat $ordered [lindex $units end]]
}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name clk_pins means
lassign [::clock_arrival::measure pclk] name pclk_pins means
set latency {}
foreach pins [list $clk_pins $pclk_pins] {
  dict for {pin times} $pins {
    dict set latency [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $times ff]]
  }
}

set chain_file [open $report_dir/3_5_scan_chains.txt]
set chains {}
foreach line [split [string trim [read $chain_file]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> chain name
  dict lappend chains $chain [$block findInst $name]
}
close $chain_file

set before 0.0
set after  0.0
set order_file [open $report_dir/4_cts_scan_chains.txt w]
dict for {chain members} $chains {
  set before [expr {$before + [link_length $members]}]
  # Segments split where the lockup latch stands between two flops.
  set runs {}
  set run [list [lindex $members 0]]
  foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
    set feeds_latch 0
    foreach term [[[$previous findITerm QN] getNet] getITerms] {
      if {[string match DLL* [[[$term getInst] getMaster] getName]]} {
        set feeds_latch 1
      }
    }
    if {$feeds_latch} {
      lappend runs $run
      set run {}
    }
    lappend run $inst
  }
  lappend runs $run
  set reordered {}
  foreach run $runs {
    set run [nearest_order $run]
    foreach previous [lrange $run 0 end-1] inst [lrange $run 1 end] {
      set term [$inst findITerm SI]
      $term disconnect
      $term connect [[$previous findITerm QN] getNet]
    }
    lappend reordered {*}$run
  }
  set after [expr {$after + [link_length $reordered]}]
  foreach inst $reordered {
    puts $order_file "$chain [$inst getName]"
  }
}
close $order_file
puts [format "Chain links      %.0f um placed order, %.0f um taken again" $before $after]

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
limit_fanout
estimate_parasitics -placement
stage_report 4_cts_pre_repair

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold repair covers some 1,500 ring and tile inputs, whose minimum delay
# counts from the mean arrival, and a chain link between subtrees wherever
# the 5 % derates exceed the clock-to-output. The delay cells serve it with
# less area than buffers, so they are freed for this step only. Repair takes
# the slowest cell for its area, and an HB4 on a ring entry branch added
# 170 ps at SS where some 20 ps was needed at FF, so only HB1 and HB2 are
# freed and a large fix takes several of them. The margin is the 6 ps that a
# flat chip top needs plus the 7 ps that run 17 lost between global route and
# the routed extraction, and what repair leaves under it is mended.
set hold_margin 13
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use $delay_cells
hold_off_port_nets
repair_timing -hold -hold_margin $hold_margin -verbose
pull_hold_cells
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
pull_hold_cells
detailed_placement
estimate_parasitics -placement
mend_hold -placement HB1xp67_ASAP7_75t_L $hold_margin
hold_on_port_nets
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -placement
stage_report 4_cts
set file $report_dir/4_cts.rpt
report_clock_skew -setup -scenes ss >> $file
report_clock_skew -hold -scenes ff >> $file
report_clock_latency -scenes ss >> $file
puts [exec tail -40 $file]

write_db $flow_out/4_cts.odb
