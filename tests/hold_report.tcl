# =============================================================================
# hold_report.tcl : hold slack by corner, port paths apart
# =============================================================================

# Reads CHECK_DB with the parasitics in CHECK_SPEF at SS, TT and FF under the
# mode's constraints (HOLD_MODE func or shift) and gives, for each corner, the
# worst hold slack of all paths, of the paths from input ports and of the
# paths from registers, with the endpoints under the 6 ps margin.

source [file join [file dirname [info script]] .. flow scripts load.tcl]

foreach name {CHECK_DB CHECK_SPEF HOLD_MODE} {
  if {![info exists ::env($name)]} {
    puts "HOLD REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach name {CHECK_DB CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    puts "HOLD REPORT FAIL: $::env($name) does not exist"
    exit 1
  }
}
set mode $::env(HOLD_MODE)
set sdc [dict get {func SDC_FILE shift SHIFT_SDC} $mode]

set corners {ss tt ff}
read_db $::env(CHECK_DB)
read_corner_libs $corners
apply_flow_settings
foreach corner $corners {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env($sdc)

# -----------------------------------------------------------------------------
# Slack by origin
# -----------------------------------------------------------------------------

set margin 6.0
proc worst {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set rows {}
set failed 0
foreach corner $corners {
  # A search frees the paths of the one before, so each is read at once.
  set all       [worst [find_timing_paths -path_delay min -scenes $corner]]
  set ports     [worst [find_timing_paths -path_delay min -scenes $corner -from [all_inputs -no_clocks]]]
  set registers [worst [find_timing_paths -path_delay min -scenes $corner -from [all_registers -clock_pins]]]
  set under     [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin]]
  foreach figure [list $all $ports $registers] {
    if {$figure eq ""} {
      set failed 1
    }
  }
  lappend rows [list [string toupper $corner] $all $ports $registers $under]
}

set file [open $report_dir/6_final_hold_$mode.rpt w]
foreach channel [list stdout $file] {
  puts $channel "Hold slack in mode $mode on [file tail $::env(CHECK_SPEF)], ps"
  puts $channel [format "%-6s %9s %9s %9s %14s" corner all ports registers "under 6 ps"]
  foreach row $rows {
    lassign $row corner all ports registers under
    puts $channel [format "%-6s %9s %9s %9s %14d" $corner \
      [expr {$all eq "" ? "none" : [format %.1f $all]}] \
      [expr {$ports eq "" ? "none" : [format %.1f $ports]}] \
      [expr {$registers eq "" ? "none" : [format %.1f $registers]}] $under]
  }
}
close $file

if {$failed} {
  puts "HOLD REPORT FAIL: a corner has no hold path of some origin"
  exit 1
}
puts "HOLD REPORT DONE"
