# =============================================================================
# correlate_rc.tcl : net lengths and extracted capacitance of a routed stage
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

# Without CORRELATE_DRT_WIRELENGTH the lengths are those of the global route.
load_built_stage $::env(CORRELATE_DB) {ss}
read_built_sdc
source $::env(FLOW_HOME)/util/write_net_rc.tcl

proc env_var_exists_and_non_empty {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

estimate_parasitics -global_routing
record_wire_rc grt
read_spef $::env(CORRELATE_SPEF)
record_wire_rc rcx
write_rc_csv $::env(CORRELATE_CSV)
