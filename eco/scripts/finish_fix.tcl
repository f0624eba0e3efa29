# =============================================================================
# finish_fix.tcl : final views of the counter-clear fix
# =============================================================================

source [file join [file dirname [info script]] .. .. flow scripts load.tcl]
source [file join [file dirname [info script]] .. .. flow scripts stage_common.tcl]

load_built_stage $flow_out/eco_2_route.odb {ss ff}
set block [ord::get_db_block]

# No cell moved, so the fill of release 1.3 stands as it is.
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

write_db $flow_out/6_final.odb
write_def $flow_out/6_final.def
write_verilog -remove_cells [physical_masters] $flow_out/6_final.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# As for the base: a run-time technology that names every LEF by its path
set flavours {R L SL}
set lefs [list [lindex [glob $platform_dir/lef/*tech*.lef] 0]]
foreach flavour $flavours {
  lappend lefs {*}[glob $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
lappend lefs {*}[lsort [glob $platform_dir/lef/fakeregfile_*.lef]]
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
set lyt $flow_out/6_final.lyt
set handle [open $lyt w]
puts -nonewline $handle $technology
close $handle

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set cell_gds [lmap flavour $flavours {glob $platform_dir/gds/asap7sc7p5t_28_${flavour}_*.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz \
  -rd tech_file=[file normalize $lyt] \
  -rd layer_map= \
  -rd in_def=[file normalize $flow_out/6_final.def] \
  -rd design_name=[$block getName] \
  -rd in_files=[join [lmap file $cell_gds {file normalize $file}] " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $flow_out/6_final.gds] \
  -r $flow_home/util/def2stream.py \
  > $report_dir/6_final_gds.log 2>@1
puts [exec tail -5 $report_dir/6_final_gds.log]

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------

read_extracted $flow_out/6_final.spef {ss ff}
read_built_sdc
stage_report 6_final
