# =============================================================================
# handoff_sdc.tcl : constraints of one mode as read on the layout
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(MODE)
set corners     {ss tt ff}

# -----------------------------------------------------------------------------
# Layout and parasitics
# -----------------------------------------------------------------------------

load_built_stage $flow_out/6_final.odb $corners
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/ring_stop_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each mode gets a session of its own, since the port delays carry a reference
# pin and OpenSTA can neither replace nor unset those.
read_built_sdc
check_setup -verbose

set written $handoff_dir/ring_stop_$mode.sdc
write_sdc -no_timestamp $written.new
set handle [open $written.new]
set text [read $handle]
close $handle
file delete $written.new

set header [join [list \
  "# ring_stop_$mode.sdc : $mode mode constraints of the ring stop, as read (ps, fF)" \
  "# Written by flow/scripts/handoff_sdc.tcl from $::env(SDC_FILE) on 6_final.odb, with" \
  "# the port delays resolved against the mean clock arrival at SS, TT and FF."] "\n"]
set handle [open $written w]
puts -nonewline $handle "$header\n$text"
close $handle
