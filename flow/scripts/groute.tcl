# =============================================================================
# groute.tcl : global route on M2 to M7 and repair on its parasitics
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] slew.tcl]

load_built_stage $flow_out/4_2_shift.odb {ss ff}

set block [ord::get_db_block]

# Nets changed by a repair, or by the edit given, are routed again after
# legalisation.
proc route_changes {{edit {}}} {
  global congestion
  global_route -start_incremental
  if {$edit ne ""} {
    uplevel #0 $edit
  }
  detailed_placement
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
}

proc overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# -----------------------------------------------------------------------------
# Layer adjustments
# -----------------------------------------------------------------------------

# The placed design routed with 0.25 on every layer at 49 % on M2, 45 % on M3,
# 63 % on M4 and M6, 23 % on M5 and 6 % on M7. After the tree, the delay cells
# and the scan wires, 0.25 with 0.15 on M4 and M6 still left 23 gcells over
# capacity, most at the mouths of the receive macro channels west of the
# centre, where the read data and the data ring bus meet. At 0.20, with 0.10
# on M4 and M6, which carry the ring bus, the route closed in one pass at
# 50 % on M2 and M3 and 57 % on M4.
set adjustments {
  M2 0.20
  M3 0.20
  M4 0.10
  M5 0.20
  M6 0.10
  M7 0.20
}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set congestion $report_dir/5_1_grt_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion

# ASAP7 has no antenna rules, so the check has nothing to find and no diode
# exists to repair with.
check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_built_sdc
limit_fanout
stage_report 5_1_grt_pre_repair

# The slew limit is 320 ps at SS. The margin covers the gap between the
# global-route estimate and the extraction, which left four pins over it.
repair_design -slew_margin 10 -cap_margin 10
route_changes

# The delay cells serve hold repair only, with the margin of the tree stage.
# The router keeps the old route of a net whose pins move outside an
# incremental window: in a trial a pulled hold buffer still read the 13.6 fF
# of its old 100 um route, which hides both the hold that the short wire
# loses and the setup that it gains. The pulls are therefore routed again in
# a window of their own.
proc repair_hold {margin} {
  hold_off_port_nets
  foreach pass {1 2} {
    repair_timing -hold -hold_margin $margin -verbose
    route_changes pull_hold_cells
    estimate_parasitics -global_routing
  }
  mend_hold -global_routing HB1xp67_ASAP7_75t_L $margin
  hold_on_port_nets
  route_changes
}

set hold_margin 13
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
unset_dont_use $delay_cells
repair_hold $hold_margin
set_dont_use $delay_cells

# Setup repair can take back a buffer that repair_design placed, which left a
# BUFx2 driving 48 fF over 120 um at 323 ps of slew.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
route_changes

# repair_design then still left that BUFx2 (SLVT, 10 loads over 90 um) at
# 323 ps on three of its load pins, with the driver pin itself under the
# limit (run 8). Each driver of a pin over the limit less 10 % goes one drive
# strength up; a flop, or a cell at its strongest, gets a buffer beside it
# for its loads more than 10 um away (mend_slew).
set_max_transition 288 [current_design]
global_route -start_incremental
mend_slew
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
set_max_transition 320 [current_design]
check_placement -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report 5_1_grt
set overflow [overflow $congestion]
set file [open $report_dir/5_1_grt.rpt a]
puts $file "Overflow         $overflow gcells"
close $file
puts "Overflow         $overflow gcells"

set resolution [expr {[um [[$block getDieArea] xMax]] / 1200.0}]
save_image -resolution $resolution \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Nets/*} false} \
  $report_dir/5_1_grt_congestion.png

if {$overflow > 0} {
  write_db $flow_out/5_1_grt_overflow.odb
  utl::error FLW 60 "Global route leaves $overflow gcells over capacity."
}

write_db $flow_out/5_1_grt.odb
