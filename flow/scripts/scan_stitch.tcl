# =============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_stage $flow_out/3_place.odb {ss ff}

set block [ord::get_db_block]
set db    [ord::get_db]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer   [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every port that switches gets a buffer beside its pin, so the long wires
# from the ring pins to the slice centres are driven from inside. Inputs held
# by case analysis (scan_en, scan_in, test_mode) are skipped here; the scan
# inputs are buffered with their chains below.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------

# A flop belongs to the clock port found by walking back from its CLK pin
# through clock gates and single-input buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops     {}
set domain_of {}
# Spare flops stay off the chains, whatever their master.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match eco_spare_* [$inst getName]]} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    utl::error FLW 40 "[$inst getName] is clocked from '$clock', not from clk or pclk."
  }
  lappend flops $inst
  dict set domain_of $inst $clock
}

# A repair before this stage may have buffered scan_en as a chain dozens of
# buffers deep. That tree is taken out, every pin returns to the port net, and
# the tree is built again below from the chains' placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set old_buffers {}
set nets [list $scan_enable]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
foreach buffer $old_buffers {
  set output [[$buffer findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term isInputSignal] && [$term getInst] ni $old_buffers} {
      $term disconnect
      $term connect $scan_enable
    }
  }
}
foreach buffer $old_buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "Scan enable      [llength $old_buffers] earlier buffers removed"

# Every SE must now hang on scan_en.
foreach inst $flops {
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 41 "[$inst getName]/SE is not on scan_en."
  }
}

# -----------------------------------------------------------------------------
# Synchronizer pairs
# -----------------------------------------------------------------------------

# A synchronizer's first stage is always followed by its second stage in the
# chain, so no chain ends on a first stage and its QN reaches no other flop.
proc next_stage {first} {
  set net [[$first findITerm QN] getNet]
  set nets [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "D" && [[$term getInst] getMaster] ne "NULL" \
          && [[[$term getInst] getMaster] findMTerm SI] ne "NULL"} {
        return [$term getInst]
      }
    }
  }
  return NULL
}

set second_stage {}
set followers    {}
foreach inst $flops {
  if {![string match *stage_1_q* [$inst getName]]} {
    continue
  }
  set next [next_stage $inst]
  if {$next eq "NULL"} {
    utl::error FLW 42 "No second stage found after [$inst getName]."
  }
  dict set second_stage $inst $next
  dict set followers $next 1
}

# Each unit is one flop, or a first stage with its second stage behind it.
set units {}
foreach domain {clk pclk} {
  dict set units $domain {}
}
foreach inst $flops {
  if {[dict exists $followers $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  lassign [centre $inst] x y
  dict lappend units [dict get $domain_of $inst] [list $x $y $members]
}

# -----------------------------------------------------------------------------
# Ordering
# -----------------------------------------------------------------------------

# Bands of rows taken in alternate directions. The band count balances the
# sideways runs against the climbs between neighbouring flops.
proc serpentine {units upward} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width  [expr {max(0.5, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(0.27, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set bands  [expr {max(1, round(sqrt([llength $units] * $height / (3.0 * $width))))}]
  set pitch  [expr {$height / $bands * 1.0001}]

  set keyed {}
  foreach unit $units {
    set band [expr {int(([lindex $unit 1] - $bottom) / $pitch)}]
    if {!$upward} {
      set band [expr {$bands - 1 - $band}]
    }
    set along [expr {$band % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list $band $along $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# -----------------------------------------------------------------------------
# Wedges
# -----------------------------------------------------------------------------

# Every scan pin sits near the middle of the south edge. The flops are cut
# into 16 wedges of equal count around the pins, and each chain runs out
# along the west half of its wedge and back along the east half, so that its
# first and last flops lie beside its pins. Within a half the serpentine
# takes bands of equal distance from the pins and sweeps each along the arc.
set scan_inputs {}
set pin_x 0.0
set pin_count 0
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    lappend scan_inputs [list $index [um [[$port getBBox] xMin]]]
  }
  if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$port getName]]} {
    set pin_x [expr {$pin_x + [um [[$port getBBox] xMin]]}]
    incr pin_count
  }
}
set chain_count [llength $scan_inputs]
if {$chain_count != 16} {
  utl::error FLW 43 "Expected 16 scan_in ports, found $chain_count."
}
set pin_x [expr {$pin_x / $pin_count}]
set pin_y [um [[$block getDieArea] yMin]]

# Distance along the arc from the bisector at angle centre, distance from the
# pins, members, angle
proc polar {unit {centre 0.0}} {
  lassign $unit x y members
  set radius [expr {hypot($x - $::pin_x, $y - $::pin_y)}]
  set angle  [expr {atan2($y - $::pin_y, $x - $::pin_x)}]
  return [list [expr {$radius * ($angle - $centre)}] $radius $members $angle]
}

proc sweep {units upward} {
  set angles [lmap unit $units {lindex [polar $unit] 3}]
  set centre [expr {([tcl::mathfunc::min {*}$angles] + [tcl::mathfunc::max {*}$angles]) / 2}]
  return [serpentine [lmap unit $units {polar $unit $centre}] $upward]
}

proc outward {units} {
  return [sweep $units 1]
}

proc inward {units} {
  return [sweep $units 0]
}

# Core flops west first, each with its angle seen from the pins
set core_units {}
foreach unit [dict get $units clk] {
  lappend core_units [list {*}[lrange $unit 0 2] [lindex [polar $unit] 3]]
}
set core_units [lsort -real -decreasing -index 3 $core_units]
set apb_units  [dict get $units pclk]
set apb_count  [unit_count $apb_units]
set total      [expr {[unit_count $core_units] + $apb_count}]

# The APB flops open the chain whose wedge holds their centre, which then
# takes correspondingly fewer core flops. Chain lengths differ by at most two.
set apb_x [expr {[tcl::mathop::+ {*}[lmap unit $apb_units {lindex $unit 0}]] / max(1, [llength $apb_units])}]
set apb_y [expr {[tcl::mathop::+ {*}[lmap unit $apb_units {lindex $unit 1}]] / max(1, [llength $apb_units])}]
set apb_angle [lindex [polar [list $apb_x $apb_y {}]] 3]
set seen 0
foreach unit $core_units {
  if {[lindex $unit 3] <= $apb_angle} {
    break
  }
  incr seen [llength [lindex $unit 2]]
}
set apb_wedge [expr {min($chain_count - 1, $seen * $chain_count / $total)}]

set wedges {}
set cursor 0
for {set wedge 0} {$wedge < $chain_count} {incr wedge} {
  set goal [expr {($wedge + 1) * $total / $chain_count - $wedge * $total / $chain_count}]
  if {$wedge == $apb_wedge} {
    incr goal -$apb_count
  }
  set members {}
  while {$cursor < [llength $core_units] && ([unit_count $members] < $goal || $wedge == $chain_count - 1)} {
    lappend members [lrange [lindex $core_units $cursor] 0 2]
    incr cursor
  }
  lappend wedges $members
}

# Chains take the wedges from west to east in the order of their scan_in pins.
set chain_of_wedge {}
foreach entry [lsort -real -index 1 $scan_inputs] {
  lappend chain_of_wedge [lindex $entry 0]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $term connect $net
  }
  return $net
}

proc hang_input {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

proc place_near {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A link longer than 40 um gets relay buffers evenly along it, so no flop
# output and no port buffer drives a long wire.
set relay_span 40.0
set relays {}

proc relay {chain from_x from_y to_x to_y link} {
  global relay_span relays port_buffer block
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / $relay_span)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set name "scan_relay_${chain}_[llength $relays]"
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set fraction [expr {double($step) / ($count + 1)}]
    place_near $buffer [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]
    [$buffer findITerm A] connect $link
    set link [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $link
    lappend relays [list $chain $name]
  }
  return $link
}

proc first_flop {segments} {
  return [lindex [lindex [lindex [lindex $segments 0] 1] 0] 2 0]
}

set core_yl [um [[$block getCoreArea] yMin]]
set lockups {}
set chains  {}
set pin_links {}
foreach wedge_units $wedges chain $chain_of_wedge {
  # APB flops first, behind the lockup latch
  if {$chain == [lindex $chain_of_wedge $apb_wedge]} {
    set segments [list [list pclk [outward $apb_units]] [list clk [inward $wedge_units]]]
  } else {
    set half [expr {[llength $wedge_units] / 2}]
    set segments [list [list clk [concat [outward [lrange $wedge_units 0 [expr {$half - 1}]]] \
                                         [inward [lrange $wedge_units $half end]]]]]
  }

  set in_port   [$block findBTerm "scan_in\[$chain\]"]
  set in_x      [um [[$in_port getBBox] xMin]]
  set in_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  place_near $in_buffer $in_x $core_yl
  [$in_buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $link
  lassign [centre [first_flop $segments]] x1 y1
  set link [relay $chain $in_x $core_yl $x1 $y1 $link]
  dict set pin_links $chain in [expr {abs($x1 - $in_x) + abs($y1 - $core_yl)}]

  set previous_domain ""
  set previous_flop   NULL
  set members {}
  foreach segment $segments {
    lassign $segment domain segment_units
    foreach unit $segment_units {
      foreach inst [lindex $unit 2] {
        if {$previous_domain ne "" && $previous_domain ne $domain} {
          set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
          hang_input $latch CLK [[$previous_flop findITerm CLK] getNet]
          hang_input $latch D $link
          set link [odb::dbNet_create $block "scan_lockup_q_$chain"]
          [$latch findITerm Q] connect $link
          lassign [centre $previous_flop] x0 y0
          lassign [centre $inst] x1 y1
          place_near $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
          lappend lockups [list $chain [$latch getName] $previous_domain $domain]
        }
        hang_input $inst SI $link
        set link [output_net $inst QN]
        set previous_domain $domain
        set previous_flop   $inst
        lappend members $inst
      }
    }
  }

  # The RTL ties scan_out low through buffers. The port buffer is kept, and
  # the buffers and tie cell behind it are removed.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set driver   [driver_of [$out_port getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 44 "scan_out\[$chain\] is not driven by a port buffer."
  }
  set out_buffer [$driver getInst]
  set net [[$out_buffer findITerm A] getNet]
  set out_x [um [[$out_port getBBox] xMin]]
  place_near $out_buffer $out_x $core_yl
  lassign [centre [lindex $members end]] x0 y0
  set link [relay $chain $x0 $y0 $out_x $core_yl $link]
  dict set pin_links $chain out [expr {abs($out_x - $x0) + abs($core_yl - $y0)}]
  hang_input $out_buffer A $link
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set inst [[driver_of $net] getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      break
    }
    set input [expr {[$inst findITerm A] eq "NULL" ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }

  set last [lindex $members end]
  if {[string match *stage_1_q* [$last getName]]} {
    utl::error FLW 45 "Chain $chain ends on the synchronizer stage [$last getName]."
  }
  dict set chains $chain $members
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Loads are split at the median of the longer side until a group is small
# enough for one buffer, and the buffers are grouped again the same way up to
# a single root beside the port. Three levels serve the 11,000 SE pins.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc term_place {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    return [centre [$term getInst]]
  }
  return [list [um $x] [um $y]]
}

set enable_net  [[$block findBTerm scan_en] getNet]
set items {}
foreach term [$enable_net getITerms] {
  lappend items [list {*}[term_place $term] $term]
}
set level 0
set enable_buffers 0
foreach {limit master_name} {64 BUFx6f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L} {
  set master [$db findMaster $master_name]
  set inputs {}
  set index 0
  foreach group [bisect $items $limit] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach item $group {
      lassign $item item_x item_y term
      hang_input [$term getInst] [[$term getMTerm] getName] $net
      set x [expr {$x + $item_x / [llength $group]}]
      set y [expr {$y + $item_y / [llength $group]}]
    }
    place_near $buffer $x $y
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
    incr enable_buffers
  }
  set items $inputs
  incr level
  if {[llength $items] == 1} {
    break
  }
}
foreach item $items {
  [lindex $item 2] connect $enable_net
}

# -----------------------------------------------------------------------------
# Repair of the scan wires
# -----------------------------------------------------------------------------

# The functional constraints hold scan_en and scan_in at 0, which hides
# their nets from repair. They are freed for this step only.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lengths {}
set report [open $report_dir/3_5_scan.rpt w]
puts $report [format "%-6s %-14s %-14s %7s %8s %9s %8s %8s %7s" chain "scan in" "scan out" flops lockups "wire um" \
  "in um" "out um" relays]
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set wire 0.0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set latches [llength [lsearch -all -index 0 $lockups $chain]]
  puts $report [format "%-6d %-14s %-14s %7d %8d %9.1f %8.1f %8.1f %7d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $members] $latches $wire [dict get $pin_links $chain in] [dict get $pin_links $chain out] \
    [llength [lsearch -all -index 0 $relays $chain]]]
  lappend lengths [llength $members]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts $report ""
puts $report [format "Scan flops       %6d (%d on pclk)" [llength $flops] $apb_count]
puts $report [format "Enable buffers   %6d in %d levels" $enable_buffers $level]
puts $report [format "Pin links        %.1f um longest to a first flop, %.1f um longest from a last flop" \
  [tcl::mathfunc::max {*}[lmap {chain ends} $pin_links {dict get $ends in}]] \
  [tcl::mathfunc::max {*}[lmap {chain ends} $pin_links {dict get $ends out}]]]
puts $report [format "Relay buffers    %6d" [llength $relays]]
puts $report [format "Chain lengths    %6d to %d, spread %.2f %%" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
foreach lockup $lockups {
  lassign $lockup chain name from to
  puts $report [format "Lockup latch     %s, chain %d, %s to %s" $name $chain $from $to]
}
close $report

# One line for each flop in shift order, for the shift test
set order_file [open $report_dir/3_5_scan_chains.txt w]
dict for {chain members} $chains {
  foreach inst $members {
    puts $order_file "$chain [$inst getName]"
  }
}
close $order_file

puts [exec cat $report_dir/3_5_scan.rpt]
if {$longest > 1.1 * $shortest} {
  utl::error FLW 46 "Chain lengths $shortest to $longest differ by more than 10 %."
}

estimate_parasitics -placement
stage_report 3_5_scan

write_db $flow_out/3_5_scan.odb
write_verilog -remove_cells [physical_masters] $flow_out/3_5_scan.v
