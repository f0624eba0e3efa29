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

# The shift constraints hold scan_en at 1, which also holds the SE pin of
# every clock gate, and OpenSTA passes no clock edge through a gate held so:
# the registers behind the gates had no clock here (run 13: 12 scan input
# paths missed hold at sign-off, which times them, by up to 39.3 ps). In this
# session only the scan flops' SE pins are held; the gates' SE stays free and
# their clocks pass.
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend scan_enables $pin
  }
}
set_case_analysis 1 $scan_enables
puts "Scan enable held at [llength $scan_enables] scan flop pins"
# scan_en itself is steady during shift, as sign-off's case analysis has it,
# so its paths to the gates get no hold repair. Paths between scan flops are
# left as before: with the gates' clocks passing, 1,227 of them lie under the
# 15 ps margin at this stage, but none missed hold at run 13's sign-off, and
# repairing them took 1,235 delay cells in a trial. Only the paths from the
# scan inputs are repaired here, as in the runs before.
set_false_path -hold -from [get_ports scan_en]
set_false_path -hold -from [all_registers -clock_pins]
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
