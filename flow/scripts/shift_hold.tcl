# =============================================================================
# shift_hold.tcl : hold repair with the scan shift constraints
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_built_stage $flow_out/4_cts.odb {ss ff}
estimate_parasitics -placement

# The functional constraints hold scan_in low, so the tree stage never sees the
# shift paths from scan_in to the first flop of each chain. They are repaired
# here on their own constraints, in a session that reads no other SDC.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
stage_report 4_2_shift_pre_repair

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only the scan inputs are repaired here. Every other hold check is the same
# as in the functional mode and was repaired there, and the ring input port
# nets stay clear of delay cells as in the tree stage.
set functional {}
foreach pin [all_registers -data_pins] {
  if {![string match */SI [get_full_name $pin]]} {
    lappend functional $pin
  }
}
set_false_path -hold -to $functional
hold_off_port_nets

# The margin covers the routed parasitics, since the later stages repair hold
# on the functional constraints only.
set hold_margin 15
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
hold_on_port_nets
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 4_2_shift
write_db $flow_out/4_2_shift.odb

# -----------------------------------------------------------------------------
# Functional slack after the repair
# -----------------------------------------------------------------------------

exec openroad -no_init -exit -threads $::env(THREADS) \
  [file join [file dirname [info script]] func_report.tcl] >@ stdout 2>@ stderr
