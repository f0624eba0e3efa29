# =============================================================================
# stage_common.tcl : reports and repairs shared by the back-end stages
# =============================================================================

proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $min_max]
  set total [sta::total_negative_slack_scene_cmd $scene $min_max]
  return [format "%8.1f ps worst, %10.1f ps total" \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

proc physical_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict set names [$master getName] 1
    }
  }
  return [dict keys $names]
}

# Slack at SS and FF, then the worst paths, into the stage's report
proc stage_report {stage} {
  global report_dir
  set summary [list \
    "Setup at SS  [corner_slack ss max]" \
    "Hold at SS   [corner_slack ss min]" \
    "Hold at FF   [corner_slack ff min]"]
  if {[info exists ::typical_corner]} {
    lappend summary "Hold at TT   [corner_slack tt min]"
  }
  puts "$stage\n[join $summary "\n"]"

  set file $report_dir/$stage.rpt
  set report [open $file w]
  puts $report [join $summary "\n"]
  close $report
  report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $file
  report_checks -scenes ss -path_delay min -group_path_count 3 >> $file
  report_checks -scenes ff -path_delay min -group_path_count 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# Hold repair would put its delay on an input's port net, ahead of the port
# buffer, where it also delays every other branch behind the buffer: a ring
# input's slot decode, or a tile input's path to a clock gate enable (a trial
# before run 18 read +1.8 ps at global route). The port nets are held while
# repair_timing runs, so the delay goes behind the buffer to the loads that
# miss hold, and the registers that still miss hold get a delay cell
# straight ahead of their own pin, as long as the pin keeps 60 ps of setup
# slack.
proc input_port_nets {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk pclk} && [$bterm getNet] ne "NULL"} {
      lappend names [[$bterm getNet] getName]
    }
  }
  return $names
}

proc hold_off_port_nets {} {
  set_dont_touch [get_nets [input_port_nets]]
}

proc hold_on_port_nets {} {
  unset_dont_touch [get_nets [input_port_nets]]
}

# Repair places a delay cell beside the driver, so on a ring entry branch it
# drove the whole wire to a register 50 um away and added 172 ps at SS where
# 20 ps was needed. Each delay cell or hold buffer with one load is moved
# onto that load, and the port buffer drives the wire instead. Passes repeat
# until nothing moves, since a cell that drives another one follows it.
proc pull_hold_cells {} {
  set moved 0
  foreach pass {1 2 3 4 5} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads [$term getInst]
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || [[[lindex $loads 0] getMaster] isBlock]} {
        continue
      }
      set target [[lindex $loads 0] getLocation]
      if {[$inst getLocation] ne $target} {
        $inst setLocation {*}$target
        incr changed
      }
    }
    incr moved $changed
    if {$changed == 0} {
      break
    }
  }
  puts "Delay cells moved onto their load: $moved"
  return $moved
}

proc mend_hold {parasitics cell target} {
  set prefix hold_mend[string map {- _} $parasitics]
  set count 0
  foreach pass {1 2 3 4} {
    set pins {}
    foreach corner {ss ff} {
      foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $target] {
        dict set pins [get_full_name [$path_end pin]] 1
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    foreach name [dict keys $pins] {
      set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
      if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < 60} {
        continue
      }
      set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
      lassign [$inst getLocation] x y
      incr count
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list [um $x] [um $y]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    estimate_parasitics $parasitics
  }
  puts "Hold mended with $count delay cells"
  return $count
}

# After the tree the port delays refer to a register near the mean arrival,
# which is only found with parasitics in place. A stage therefore loads the
# database first and reads the constraints once its parasitics exist, since a
# second read would replace delays that carry a reference pin.
proc load_built_stage {odb corners} {
  read_db $odb
  read_corner_libs $corners
  apply_flow_settings
  set_wire_rc -clock -layer M5
}

proc read_built_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

proc read_extracted {spef {corners {ss ff}}} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
