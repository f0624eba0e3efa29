# =============================================================================
# func_report.tcl : functional slack of the shift-repaired database
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_built_stage $flow_out/4_2_shift.odb {ss ff}
estimate_parasitics -placement
read_built_sdc
stage_report 4_2_shift_func
