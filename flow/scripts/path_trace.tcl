# =============================================================================
# path_trace.tcl : one setup path at global route and after extraction
# =============================================================================
# A study, not a stage: it reads a built folder and writes two reports. At
# global route it routes 5_1_grt.odb again with the stage's layer adjustments
# and times on the router's estimate; after the route it reads 6_final.odb and
# the extraction 6_final.spef. Both at SS, one corner a session. Compare the
# two reports stage by stage to see where the route took the slack.
#   TRACE_FROM   start (a port or a register's clock pin)
#   TRACE_TO     end pin
#   TRACE_STAGE  grt or final

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

set stage $::env(TRACE_STAGE)
set from  $::env(TRACE_FROM)
set to    $::env(TRACE_TO)

switch -- $stage {
  grt {
    if {![file exists $flow_out/5_1_grt.odb]} {
      utl::error FLW 90 "$flow_out/5_1_grt.odb is missing."
    }
    load_built_stage $flow_out/5_1_grt.odb {ss}
    # the adjustments of groute.tcl
    foreach {layer adjustment} {M2 0.20 M3 0.20 M4 0.10 M5 0.20 M6 0.10 M7 0.20} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  final {
    foreach file [list $flow_out/6_final.odb $flow_out/6_final.spef] {
      if {![file exists $file]} { utl::error FLW 91 "$file is missing." }
    }
    load_built_stage $flow_out/6_final.odb {ss}
    read_spef $flow_out/6_final.spef
  }
  default {
    utl::error FLW 92 "TRACE_STAGE must be grt or final, not $stage."
  }
}
read_built_sdc

set start [get_ports -quiet $from]
if {[llength $start] == 0} {
  set start [get_pins -quiet $from]
}
set end [get_pins -quiet $to]
if {[llength $start] == 0 || [llength $end] == 0} {
  utl::error FLW 93 "No start $from or no end $to in the design."
}

set report $report_dir/path_trace_$stage.rpt
set paths [find_timing_paths -path_delay max -from $start -to $end]
if {[llength $paths] == 0} {
  utl::error FLW 94 "No timed path from $from to $to."
}
report_checks -path_delay max -from $start -to $end -fields {cap slew input_pins fanout} \
  -digits 2 -format full_clock_expanded > $report

# Where each cell of the data path sits, read back from the report
set handle [open $report]
set text [read $handle]
close $handle
set block [ord::get_db_block]
set seen {}
set lines {}
foreach {match inst_name} [regexp -all -inline -line {\s(\S+)/[A-Z][A-Z0-9]* \(\S+\)$} $text] {
  if {[dict exists $seen $inst_name]} { continue }
  dict set seen $inst_name 1
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # the database keeps bus brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 95 "Instance $inst_name of the report is not in the database."
  }
  lassign [$inst getLocation] x y
  lappend lines [format "  %-48s %-26s %8.3f %8.3f" $inst_name [[$inst getMaster] getName] [um $x] [um $y]]
}
set handle [open $report a]
puts $handle "\nCells on the path (origin x, y in um):"
puts $handle [join $lines "\n"]
close $handle
puts "Wrote $report"
