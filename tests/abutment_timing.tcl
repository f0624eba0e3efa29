# =============================================================================
# abutment_timing.tcl : ring paths between two abutted stops
# =============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    [expr {[info exists ::env(ABUTMENT_DIR)] ? $::env(ABUTMENT_DIR) : "$handoff_dir/abutment"}]
set corners     {ss ff}
file mkdir $work_dir

# The negative run shortens the period and widens the hold uncertainty, so
# that both checks must fail.
set period       [expr {[info exists ::env(ABUTMENT_PERIOD)] ? $::env(ABUTMENT_PERIOD) : 909}]
set hold_margin  [expr {[info exists ::env(ABUTMENT_HOLD_UNCERTAINTY)] ? $::env(ABUTMENT_HOLD_UNCERTAINTY) : 8}]
set setup_margin 27

proc fail {message} {
  puts "ABUTMENT TIMING FAIL: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

# The abstract gives the link its pins, so the LEF and the Liberty must agree.
read_lef [lindex [glob $::env(PLATFORM_DIR)/lef/*tech*.lef] 0]
read_lef $handoff_dir/ring_stop.lef

define_corners {*}$corners
foreach corner $corners {
  set library $handoff_dir/ring_stop_$corner.lib
  if {![file exists $library]} {
    fail "$library not found"
  }
  read_liberty -corner $corner $library
}

# Ring buses and their widths, as the model declares them
set handle [open $handoff_dir/ring_stop_ss.lib]
set text [read $handle]
close $handle
set widths {}
foreach {match name width} [regexp -all -inline {type \("(ring_c?cw_out_\w+)"\) \{[^\}]*?bit_width : (\d+);} $text] {
  dict set widths $name $width
}
if {[dict size $widths] == 0} {
  fail "the model declares no ring output buses"
}

# -----------------------------------------------------------------------------
# Two stops
# -----------------------------------------------------------------------------

# Stop A's east edge abuts stop B's west edge: clockwise flits pass from A to
# B, counterclockwise from B to A.
set declarations {}
set stop_a {.clk(clk)}
set stop_b {.clk(clk)}
set expected {}
dict for {output width} $widths {
  set input [string map {_out_ _in_} $output]
  set wire [string map {ring_ "" _out_ _} $output]
  lappend declarations "  wire \[[expr {$width - 1}]:0\] $wire;"
  if {[string match ring_cw_* $output]} {
    lappend stop_a ".$output\($wire\)"
    lappend stop_b ".$input\($wire\)"
  } else {
    lappend stop_b ".$output\($wire\)"
    lappend stop_a ".$input\($wire\)"
  }
  dict incr expected [lindex [split $output _] 1] $width
}
set netlist $work_dir/ring_pair.v
set handle [open $netlist w]
puts $handle "// ring_pair.v : two abutted ring stops, written by tests/abutment_timing.tcl"
puts $handle "module ring_pair (clk);"
puts $handle "  input clk;"
puts $handle [join $declarations "\n"]
puts $handle "  ring_stop stop_a ([join $stop_a ", "]);"
puts $handle "  ring_stop stop_b ([join $stop_b ", "]);"
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design ring_pair

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The models carry their own clock tree. With an ideal clock OpenSTA takes it
# out of the arcs again, and with two corners loaded it took the SS latency at
# FF as well. A propagated clock on a top without wires keeps the arcs as
# written, and gives the same slack as one corner a session.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

# The model's arcs carry no derate, so these derate each block once, as the
# chip top does.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

puts [format "INFO  clock %s ps, uncertainty %s ps setup and %s ps hold, %d cw and %d ccw ring bits" \
  $period $setup_margin $hold_margin [dict get $expected cw] [dict get $expected ccw]]
set failures 0
foreach corner $corners {
  foreach {label receiver direction} {
    "A ring_cw_out  -> B ring_cw_in"  stop_b/ring_cw_in_*  cw
    "B ring_ccw_out -> A ring_ccw_in" stop_a/ring_ccw_in_* ccw
  } {
    set bits [dict get $expected $direction]
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -to [get_pins $receiver] -path_delay $side -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set count [llength $ends]
      set worst ""
      foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set status PASS
      if {$count != $bits || $worst eq "" || $worst < 0} {
        set status FAIL
        incr failures
      }
      puts [format "%-4s  %-2s %-5s %-33s %8s ps worst %5d of %d ends" $status [string toupper $corner] \
        $check $label [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $count $bits]
    }
  }
}

foreach corner $corners {
  report_checks -scenes $corner -path_delay max -to [get_pins stop_b/ring_cw_in_*] -format full_clock
  report_checks -scenes $corner -path_delay min -to [get_pins stop_a/ring_ccw_in_*] -format full_clock
}

if {$failures} {
  fail "$failures of [expr {4 * [llength $corners]}] slack checks"
}
puts "ABUTMENT TIMING PASS: ring paths between abutted stops meet setup and hold at SS and FF"
