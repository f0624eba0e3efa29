# =============================================================================
# finish.tcl : fill, final views, GDS and layout picture
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_built_stage $flow_out/5_3_eco.odb {ss ff}

set block [ord::get_db_block]
set flavours {R L SL}

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db $flow_out/6_final.odb
write_def $flow_out/6_final.def
write_verilog -remove_cells [physical_masters] $flow_out/6_final.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The derived technology names only the technology LEF. A run-time copy
# names the cell and macro LEFs too, all by absolute path, so the DEF's vias
# and cells resolve wherever the DEF lies.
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

# The register files have no layout, so their cells stay empty.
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
# Layout picture
# -----------------------------------------------------------------------------

# The macros, the merged cell area, the M7 straps and the feed points are
# drawn from the DEF, with fill and the lower metals left out.
set picture_lefs [concat [glob $platform_dir/lef/*tech*.lef] \
  [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef]] [lsort [glob $platform_dir/lef/fakeregfile_*.lef]]]
exec klayout -zz -r [file join [file dirname [info script]] final_picture.py] \
  -rd def=[file normalize $flow_out/6_final.def] \
  -rd lefs=[join [lmap lef $picture_lefs {file normalize $lef}] " "] \
  -rd feed=[file normalize signoff/ring_stop.power.toml] \
  -rd png=[file normalize $report_dir/final.png] \
  -rd width=1000 > $report_dir/final_picture.log 2>@1

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------

read_extracted $flow_out/6_final.spef
read_built_sdc
stage_report 6_final
