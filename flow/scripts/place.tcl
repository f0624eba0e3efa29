# =============================================================================
# place.tcl : timing-driven placement and repair at SS and FF
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage $flow_out/2_2_pins.odb {ss ff}

set block [ord::get_db_block]

proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $min_max]
  set total [sta::total_negative_slack_scene_cmd $scene $min_max]
  return [format "%8.1f ps worst, %10.1f ps total" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# One tie cell for each load, placed beside it.
foreach {pattern port} {TIELO* L TIEHI* H} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    repair_tie_fanout -separation 1 $master/$port
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

set density 0.65
global_placement -timing_driven -routability_driven -density $density

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
puts "Setup at SS after global placement: [corner_slack ss max]"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The constraints hold scan_en at 0, and the resizer leaves a constant net
# alone. It is freed for the one repair that gives it a buffer tree, since it
# reaches every scan flop and clock gate.
limit_fanout
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Drivers of wide macro nets land among the macros, far from any row.
detailed_placement -max_displacement {60 60}

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0
detailed_placement -max_displacement {60 60}
check_placement -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
set summary [list \
  "Setup at SS  [corner_slack ss max]" \
  "Hold at SS   [corner_slack ss min]" \
  "Hold at FF   [corner_slack ff min]"]
puts [join $summary "\n"]

set report [open $report_dir/3_place.rpt w]
puts $report [join $summary "\n"]
close $report
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  >> $report_dir/3_place.rpt
report_checks -scenes ss -path_delay min -group_path_count 3 >> $report_dir/3_place.rpt
report_checks -scenes ff -path_delay min -group_path_count 3 >> $report_dir/3_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/3_place.rpt

# An endpoint without a constraint fails the stage. check_setup also lists an
# endpoint that only a set_max_delay times (the first stages of the reset
# synchronizers), which counts as constrained here, as it does at sign-off.
with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $listing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained "\n"]
  utl::error FLW 30 "[llength $unconstrained] unconstrained endpoints."
}

write_db $flow_out/3_place.odb
