# =============================================================================
# slew.tcl : pins over the slew limit and their drivers
# =============================================================================

# Shared by the global-route stage, which resizes and buffers, and the ECO,
# which may only change threshold flavours.

proc drive_strength {name} {
  if {![regexp {^(.+)x(p?)([0-9]*)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} $name -> stem point whole fraction fast suffix]} {
    return {}
  }
  set value [expr {$point eq "p" ? "0.$whole" : ($whole eq "" ? 0 : $whole)}]
  if {$fraction ne ""} {
    set value [expr {$value + double("0.[string range $fraction 1 end]")}]
  }
  return [list $stem$suffix $value]
}

proc stronger_master {master} {
  lassign [drive_strength [$master getName]] family strength
  if {$family eq "" || [regexp {^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      lassign [drive_strength $name] other value
      if {$other ne $family || $value <= $strength} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && ($best eq "NULL" || $value < $best_value)} {
        set best $candidate
        set best_value $value
      }
    }
  }
  return $best
}

proc slew_violators {} {
  set file [file join $::report_dir slew_violators.txt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set handle [open $file]
  set names [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} [read $handle]]
  close $handle
  return [lmap {line name} $names {set name}]
}

proc far_loads {driver net} {
  lassign [$driver getLocation] x y
  set pins {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > [dbu 10]} {
        lappend pins [sta_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# A pin by its reported name. Brackets are escaped in the flat instance name
# only, since a macro's pin indexes a bus (wdata_in[36]). Empty if none.
proc sta_pin {name} {
  set name  [string map {\\ {}} $name]
  set slash [string last / $name]
  if {$slash < 0} {
    return {}
  }
  set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [get_pins -quiet $inst/[string range $name [expr {$slash + 1}] end]]
}

# The drivers of the pins over the limit: name -> {instance net}
proc slew_drivers {} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [sta_pin $name]
    if {[llength $pin] != 1} {
      utl::error FLW 61 "Slew violator $name names [llength $pin] pins."
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [list [$term getInst] $net]
      }
    }
  }
  return $drivers
}

proc mend_slew {} {
  set upsized  0
  set buffered 0
  foreach pass {1 2 3} {
    set drivers [slew_drivers]
    if {[dict size $drivers] == 0} {
      break
    }
    foreach {name entry} $drivers {
      lassign $entry inst net
      set master [stronger_master [$inst getMaster]]
      if {$master ne "NULL"} {
        puts "Slew: $name [[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
        incr upsized
        continue
      }
      set loads [far_loads $inst $net]
      if {[llength $loads] == 0} {
        puts "Slew: no stronger cell and no far load for $name"
        continue
      }
      lassign [$inst getLocation] x y
      incr buffered
      puts "Slew: $name drives [llength $loads] far loads through slew_buffer_$buffered"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list [um $x] [um $y]] \
        -buffer_name slew_buffer_$buffered -net_name slew_buffer_net_$buffered
    }
    estimate_parasitics -global_routing
  }
  puts "Slew: drivers upsized $upsized, buffers inserted $buffered"
}
