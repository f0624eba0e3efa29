# =============================================================================
# handoff_views.tcl : hand-off netlists and parasitics
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# The Liberty only sets the units that the layer resistances are given in.
load_built_stage $flow_out/6_final.odb {ss}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The power netlist keeps the tap cells, which tie the wells to the supplies,
# and drops only the fill.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}

write_verilog -remove_cells [physical_masters] $handoff_dir/ring_stop.v
write_verilog -include_pwr_gnd -remove_cells $fill $handoff_dir/ring_stop_power.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# ASAP7 has one set of RC rules, so the three corners share one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/ring_stop_ss.spef.new
foreach corner {tt ff} {
  file copy -force $handoff_dir/ring_stop_ss.spef.new $handoff_dir/ring_stop_$corner.spef
}
file rename -force $handoff_dir/ring_stop_ss.spef.new $handoff_dir/ring_stop_ss.spef

