# =============================================================================
# eco_apply.tcl : threshold swaps applied to the routed database
# =============================================================================

set flow_out   $::env(FLOW_OUT)
set report_dir $::env(REPORT_DIR)

read_db $flow_out/5_2_route.odb
source [file join [file dirname [info script]] eco_names.tcl]

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

set handle [open $report_dir/5_3_eco_swaps.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle

set applied 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 73 "Swap '$line' names no instance or master."
  }
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  $inst swapMaster $master
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 74 "Swapping $name lost the wires of [$net getName]."
    }
  }
  incr applied
}
puts "ECO threshold swaps applied $applied"

write_db $flow_out/5_3_eco.odb
