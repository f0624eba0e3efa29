# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] slew.tcl]

# TT is timed too, since the hold margin holds at every corner.
set typical_corner 1
load_built_stage $flow_out/5_2_route.odb {ss tt ff}

set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_names.tcl]

read_extracted $report_dir/5_3_eco_before.spef {ss tt ff}
read_built_sdc
stage_report 5_3_eco_before

# -----------------------------------------------------------------------------
# Threshold swaps on extracted parasitics
# -----------------------------------------------------------------------------

# A routed database takes only changes that keep every wire, and the threshold
# flavours share one layout. A sized or buffered ECO needs a new detailed
# route, and the detailed router, started on a database whose unchanged nets
# keep their wires, routes every net again from its guides (see the run
# records), which takes as long as the first route. The swaps are therefore
# chosen here, on the extraction, and applied to the routed database by a
# plain session of their own, since in this session the router's callbacks
# strip the wires of every net on a swapped cell.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Setup: repair_timing swaps to faster flavours only.
repair_timing -setup -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Another drive strength has other pins, so any change but a flavour is taken
# back at once, which keeps the estimates below equal to what is applied.
proc take_back_sizing {} {
  global masters
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set before [dict get $masters [$inst getName]]
    set after  [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(SL|L|R)$} $before {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} $after {}]} {
      puts "ECO change taken back: [$inst getName] $before -> $after"
      $inst swapMaster [[ord::get_db] findMaster $before]
      incr count
    }
  }
  return $count
}

proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
    return $tag
  }
  return {}
}

proc flavour_master {master_name tag} {
  return [[ord::get_db] findMaster [regsub {_ASAP7_75t_(SL|L|R)$} $master_name _ASAP7_75t_$tag]]
}

proc sequential {master_name} {
  return [regexp {^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name]
}

proc worst_setup_through {pin} {
  set path_end [lindex [find_timing_paths -through $pin -path_delay max -scenes ss] 0]
  if {$path_end eq ""} {
    return 1e9
  }
  return [get_property $path_end slack]
}

puts "ECO sizing changes taken back [take_back_sizing]"

# Slew: the driver of a pin over the limit goes to the next faster flavour,
# whose stronger drive sharpens the edge.
set slew_swaps 0
set slew_left  {}
foreach pass {1 2 3} {
  set drivers {}
  foreach {name entry} [slew_drivers] {
    dict set drivers $name [lindex $entry 0]
  }
  set slew_left [dict keys $drivers]
  set swapped 0
  foreach inst [dict values $drivers] {
    set name [[$inst getMaster] getName]
    set next [dict get {R L L SL SL {} {} {}} [flavour $name]]
    if {$next eq ""} {
      continue
    }
    puts "Slew: [$inst getName] $name -> $next"
    $inst swapMaster [flavour_master $name $next]
    incr swapped
  }
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
set slew_left [slew_violators]
puts "Slew: flavour swaps $slew_swaps, pins still over the limit [llength $slew_left]"

# Hold: combinational cells on a path short of hold go to the next slower
# flavour, one a path and pass from the endpoint back, until the path has
# 7 ps, the 6 ps margin for a flat chip top and 1 ps for sign-off's
# extraction (up to 0.7 ps apart from the flow's on run 6), as long as every
# path through the cell keeps 5 ps of setup at SS. A swap that breaks it, or
# puts a pin over the slew limit, is taken back.
# The worst hold slack at SS, TT and FF of the paths -to or -through a pin
proc worst_hold {how pin} {
  set worst 1e9
  foreach corner {ss tt ff} {
    set path_end [lindex [find_timing_paths $how $pin -path_delay min -scenes $corner] 0]
    if {$path_end ne ""} {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

proc capture_flavour {pin} {
  global setup_guard slew_left
  set inst [sta::sta_to_db_inst [$pin instance]]
  set original [[$inst getMaster] getName]
  if {[flavour $original] eq "" || ![sequential $original]} {
    return 0
  }
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [sta_pin "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  set launched_hold 1e9
  foreach output $outputs {
    set launched_hold [expr {min($launched_hold, [worst_hold -through $output])}]
  }
  set best $original
  set best_hold [worst_hold -to $pin]
  foreach tag {R L SL} {
    set master [flavour_master $original $tag]
    if {$tag eq [flavour $original] || $master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    set hold [worst_hold -to $pin]
    set setup [worst_setup_through $pin]
    set launched 1e9
    foreach output $outputs {
      set setup [expr {min($setup, [worst_setup_through $output])}]
      set launched [expr {min($launched, [worst_hold -through $output])}]
    }
    # the paths that the register launches keep their hold slack too
    if {$hold > $best_hold && $setup >= $setup_guard && $launched >= min($launched_hold, $::hold_target) && [llength [slew_violators]] <= [llength $slew_left]} {
      set best [$master getName]
      set best_hold $hold
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return [expr {$best ne $original}]
}

proc launch_flavour {pin end_pin} {
  global setup_guard slew_left hold_target
  set inst [sta::sta_to_db_inst [$pin instance]]
  set original [[$inst getMaster] getName]
  set next [dict get {SL L L R R {} {} {}} [flavour $original]]
  if {$next eq "" || ![sequential $original]} {
    return 0
  }
  set outputs {}
  set inputs  {}
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    set term_pin [sta_pin "[$inst getName]/[[$term getMTerm] getName]"]
    if {[$term isOutputSignal]} {
      lappend outputs $term_pin
    } elseif {[$term isInputSignal]} {
      lappend inputs $term_pin
    }
  }
  set before_end [worst_hold -to $end_pin]
  set before_in  1e9
  foreach input $inputs {
    set before_in [expr {min($before_in, [worst_hold -to $input])}]
  }
  $inst swapMaster [flavour_master $original $next]
  set setup 1e9
  foreach output $outputs {
    set setup [expr {min($setup, [worst_setup_through $output])}]
  }
  set held 1e9
  foreach input $inputs {
    set setup [expr {min($setup, [worst_setup_through $input])}]
    set held  [expr {min($held, [worst_hold -to $input])}]
  }
  if {[worst_hold -to $end_pin] > $before_end && $setup >= $setup_guard
      && $held >= min($before_in, $hold_target) && [llength [slew_violators]] <= [llength $slew_left]} {
    puts "Hold: launching register [$inst getName] $original -> $next for [get_full_name $end_pin]"
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $original]
  return 0
}

set hold_target 7.0
set setup_guard 5.0
set hold_swaps  0
foreach pass {1 2 3 4 5 6} {
  set ends {}
  foreach corner {ss tt ff} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 \
                        -endpoint_path_count 1 -slack_max $hold_target] {
      dict set ends [get_full_name [get_property $path_end endpoint]] $path_end
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  # The candidates are read before any swap, which makes the paths stale.
  set candidates {}
  foreach path_end [dict values $ends] {
    set names {}
    foreach point [lreverse [get_property $path_end points]] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "output" && [string first / $name] >= 0} {
        lappend names $name
      }
    }
    lappend candidates [get_full_name [get_property $path_end endpoint]] $names
  }
  set swapped 0
  foreach {end names} $candidates {
    set done 0
    foreach name $names {
      set pin [sta_pin $name]
      if {$pin eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master_name [[$inst getMaster] getName]
      set next [dict get {SL L L R R {} {} {}} [flavour $master_name]]
      if {$next eq "" || [sequential $master_name]} {
        continue
      }
      $inst swapMaster [flavour_master $master_name $next]
      if {[worst_setup_through $pin] < $setup_guard || [llength [slew_violators]] > [llength $slew_left]} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        continue
      }
      incr swapped
      set done 1
      break
    }
    # With no cell on the path left to slow, the capturing register itself
    # takes the flavour with the best hold slack at its pin, if setup keeps
    # the guard at that pin and on its output.
    set end_pin [sta_pin $end]
    if {!$done && $end_pin ne "" && [capture_flavour $end_pin]} {
      incr swapped
      set done 1
    }
    # A macro's data pin has no flavour of its own (run 15: a flop and one
    # inverter, already RVT, to a register file's write data, -0.7 ps at FF),
    # so the launching register goes one flavour slower if that keeps the
    # setup guard and the hold target on all its own paths.
    if {!$done && $end_pin ne "" && [llength $names] > 0} {
      set launch_pin [sta_pin [lindex $names end]]
      if {$launch_pin ne "" && [launch_flavour $launch_pin $end_pin]} {
        incr swapped
      }
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "Hold: flavour swaps $hold_swaps"

stage_report 5_3_eco_choice

# Only a change of flavour is kept: another drive strength has other pins.
set swaps  {}
set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 70 "The ECO added $name."
  }
  set before [dict get $masters $name]
  set after  [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[string match eco_spare_* $name]} {
    utl::error FLW 71 "The ECO changed the spare cell $name."
  }
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $before {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} $after {}]} {
    puts "ECO change left out: $name $before -> $after"
    incr others
    continue
  }
  lappend swaps [list $name $after]
}
set handle [open $report_dir/5_3_eco_swaps.txt w]
puts $handle [join $swaps "\n"]
close $handle
puts "ECO threshold swaps [llength $swaps], other changes left out $others"

# -----------------------------------------------------------------------------
# Swaps on the routed database
# -----------------------------------------------------------------------------

exec openroad -no_init -exit -threads $::env(THREADS) \
  [file join [file dirname [info script]] eco_apply.tcl] >@ stdout 2>@ stderr
