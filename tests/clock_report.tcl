# =============================================================================
# clock_report.tcl : skew and insertion delay of each clock
# =============================================================================

# Reads the database named by CHECK_DB with the flow settings from the
# environment. A routed database is extracted with the platform's rules and
# each corner reads the result; a placed one uses placement estimates.

source [file join [file dirname [info script]] .. flow scripts load.tcl]

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "CLOCK REPORT FAIL: CHECK_DB names no database"
  exit 1
}

set corners {ss ff}
read_db $::env(CHECK_DB)
read_corner_libs $corners
apply_flow_settings
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $report_dir/clock_report.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set source "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Registers on port paths
# -----------------------------------------------------------------------------

set port_registers {}
set inputs  [get_ports {ring_* tile_* apb_*} -filter "direction==input"]
set outputs [get_ports {ring_* tile_* apb_*} -filter "direction==output"]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set macro_names [::clock_arrival::macros]
set registers   [::clock_arrival::latencies $macro_names]

# Macro clock pins, rising edge, midway between early and late
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  foreach pin {rclk wclk} {
    set vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0]
    dict for {clock times} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $times {
        dict lappend macro_arrivals "$clock $corner" [sta::time_sta_ui $time]
      }
    }
  }
}

set lines {}
lappend lines "Clock arrivals in ps ($source)"
lappend lines ""
lappend lines [format "%-5s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
dict for {clock pins} $registers {
  foreach corner $corners {
    set all  {}
    set port {}
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} {
        continue
      }
      set time [sta::time_sta_ui [dict get $times $corner]]
      lappend all $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port $time
      }
    }
    lassign [stats $all] count low mean high
    lappend lines [format "%-5s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner registers \
      $count $low $mean $high [expr {$high - $low}]]
    if {[llength $port]} {
      lassign [stats $port] count port_low port_mean port_high
      set off [expr {max($port_high - $mean, $mean - $port_low)}]
      lappend lines [format "%-5s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f  (%.1f from the mean)" $clock $corner \
        "port registers" $count $port_low $port_mean $port_high [expr {$port_high - $port_low}] $off]
    }
    if {[dict exists $macro_arrivals "$clock $corner"]} {
      lassign [stats [dict get $macro_arrivals "$clock $corner"]] count macro_low macro_mean macro_high
      lappend lines [format "%-5s %-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f  (%+.1f from the mean)" $clock $corner \
        "macro pins" $count $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}] \
        [expr {$macro_mean - $mean}]]
    }
  }
}

set report [open $report_dir/clock_report.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
