# =============================================================================
# load.tcl : platform, Liberty and flow settings for each stage
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $::env(LIB_DIR)
set flow_out     $::env(FLOW_OUT)
set report_dir   $::env(REPORT_DIR)
if {[info exists ::env(LAYER_RC)]} {
  set layer_rc $::env(LAYER_RC)
} else {
  set layer_rc [file join [file dirname [info script]] .. layer_rc.tcl]
}
file mkdir $flow_out $report_dir

set_thread_count $::env(THREADS)
suppress_message STA 1212

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Platform views
# -----------------------------------------------------------------------------

proc read_platform_lefs {} {
  global platform_dir
  read_lef [lindex [glob $platform_dir/lef/*tech*.lef] 0]
  foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    if {![string match *SRAM* $lef]} {
      read_lef $lef
    }
  }
  foreach lef [lsort [glob $platform_dir/lef/fakeregfile_*.lef]] {
    read_lef $lef
  }
}

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------

# Threshold flavours follow the cells in the design unless VT_LIST names them.
proc design_vts {} {
  if {[info exists ::env(VT_LIST)] && $::env(VT_LIST) ne ""} {
    return $::env(VT_LIST)
  }
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
      dict set used $tag 1
    }
  }
  # the constraints drive inputs from an RVT buffer
  dict set used R 1
  set names {}
  foreach tag [dict keys $used] {
    lappend names [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return [lsort $names]
}

proc read_corner_libs {corners} {
  global lib_dir
  set vts [design_vts]
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $vts {
      foreach family {SEQ INVBUF SIMPLE AO OA} {
        set libs [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]]
        read_liberty -corner $corner [lindex $libs 0]
      }
    }
    # the macros have one typical view, used at both corners
    foreach lib [lsort [glob $lib_dir/fakeregfile_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  puts "Liberty corners $corners, threshold flavours $vts"
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

proc apply_flow_settings {} {
  global platform_dir layer_rc
  source $platform_dir/setRC.tcl
  source $layer_rc
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc load_stage {odb corners} {
  read_db $odb
  read_corner_libs $corners
  read_sdc $::env(SDC_FILE)
  apply_flow_settings
}

# Run 15 left BUFx10 drivers with up to 109 loads. One with 102 loads, routed
# over 91 um of M2 to M4 with 342 vias, read 182 ps of slew at its far pins on
# global-route parasitics and 324.6 ps at FF on the extraction, over the
# 320 ps limit, which the ECO cannot mend by threshold flavours. The stages
# that buffer or take buffers out (placement, tree, global route) hold every
# driver to 64 loads. The limit is the flow's own, not the constraints', so
# the hand-off SDC does not carry it.
proc limit_fanout {} {
  set_max_fanout 64 [current_design]
}
