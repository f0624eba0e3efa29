# =============================================================================
# droute.tcl : detailed route and router check
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

load_built_stage $flow_out/5_1_grt.odb {ss ff}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set drc_report $report_dir/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 8 \
  -verbose 1

check_antennas -report_file $report_dir/5_2_route_antennas.rpt

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

write_db $flow_out/5_2_route.odb

# Extraction drops the router's patches, so it follows the database.
read_extracted $report_dir/5_2_route.spef
read_built_sdc
stage_report 5_2_route
set file [open $report_dir/5_2_route.rpt a]
puts $file "Router violations $violations"
close $file
puts "Router violations $violations"
