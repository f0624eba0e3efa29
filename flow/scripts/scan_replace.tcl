# =============================================================================
# scan_replace.tcl : plain flops swapped for their scan twins
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $flow_out/1_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 10 "The design has no scan_en port."
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# DFFHQNx<n> and SDFHx<n> share D, CLK and QN and store the same value while SE
# is low, so every flop keeps its name, its nets and its function, the
# synchronizers included. SE joins scan_en. Until the chains are stitched, SI
# takes the flop's own QN: no tie cells are added, and stitching only moves SI.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFH$drive$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "No scan twin for [$master getName]."
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set nets   {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setOrigin {*}$origin
    $scan setPlacementStatus $status
  }
  dict incr swapped [$master getName]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set total 0
dict for {master count} $swapped {
  puts [format "  %-26s %6d" $master $count]
  incr total $count
}
puts [format "Scan flops       %6d" $total]

# Any other edge-triggered flop would leave a hole in the chains.
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DFFL|DFFAS)} [[$inst getMaster] getName]]} {
    dict lappend plain [[$inst getMaster] getName] [$inst getName]
  }
}
dict for {master names} $plain {
  puts "  $master: [llength $names], such as [lindex $names 0]"
}
if {[dict size $plain] > 0} {
  utl::error FLW 12 "Flops without a scan twin remain."
}

write_db $flow_out/1_2_scan.odb
