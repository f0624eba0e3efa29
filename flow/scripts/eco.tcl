# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_built_stage $flow_out/5_2_route.odb {ss ff}

set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_names.tcl]

read_extracted $report_dir/5_3_eco_before.spef
read_built_sdc
stage_report 5_3_eco_before

# -----------------------------------------------------------------------------
# Threshold swaps on extracted parasitics
# -----------------------------------------------------------------------------

# A routed database takes only changes that keep every wire, and the threshold
# flavours share one layout. Rerouting a sized or buffered ECO failed here,
# once in repair on the stored guides (RSZ-0074) and once in the detailed
# router, which saw two million violations after the incremental global
# route. In this session the router's callbacks also strip the wires of every
# net on a swapped cell, so the swaps are only chosen here and applied to the
# routed database by a plain session of their own.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Another drive strength has other pins, so only a change of flavour is kept.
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
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $before {}] ne [regsub {_ASAP7_75t_(SL|L|R)$} $after {}]} {
    incr others
    continue
  }
  lappend swaps "$name $after"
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
