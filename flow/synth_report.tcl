# ==============================================================================
# synth_report.tcl : timing and cell mix of the synthesized netlist
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_2_yosys.sdc

set report_dir $::env(SYNTH_REPORT_DIR)
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Timing, ideal clocks and no wires
# ------------------------------------------------------------------------------
set timing [open $report_dir/timing.rpt w]
puts $timing "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $timing "total setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $timing "worst hold slack  [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $timing

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report_dir/timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_dir/timing.rpt
report_checks -path_delay max -from [get_ports {rst_n presetn}] -digits 1 >> $report_dir/timing.rpt
check_setup -verbose >> $report_dir/timing.rpt

# ------------------------------------------------------------------------------
# Cell mix
# ------------------------------------------------------------------------------
set counts [dict create total 0 flop 0 buffer 0 inverter 0 tie 0 clock_gate 0 macro 0 LVT 0 RVT 0 SLVT 0]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  switch -glob $name {
    DFF*     -
    SDF*     { dict incr counts flop }
    BUF*     { dict incr counts buffer }
    INV*     { dict incr counts inverter }
    TIE*     { dict incr counts tie }
    ICG*     { dict incr counts clock_gate }
  }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}

set cells [open $report_dir/cells.rpt w]
set standard [expr {[dict get $counts total] - [dict get $counts macro]}]
dict for {kind number} $counts {
  if {$kind in {LVT RVT SLVT}} {
    puts $cells [format "%-10s %7d  %5.1f%%" $kind $number [expr {100.0 * $number / $standard}]]
  } else {
    puts $cells [format "%-10s %7d" $kind $number]
  }
}
close $cells
report_design_area >> $report_dir/cells.rpt
