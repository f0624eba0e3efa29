# =============================================================================
# layout_figures_negative.tcl : bad copies for the layout figures
# =============================================================================

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set db     [ord::get_db]
set output $::env(NEGATIVE_DIR)
file mkdir $output

# -----------------------------------------------------------------------------
# SLVT swap
# -----------------------------------------------------------------------------

# Logic cells take their SLVT twin until 40 % of them are SLVT.
set cells {}
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
      [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set wanted  [expr {int(0.40 * ($slvt + [llength $cells])) - $slvt}]
set swapped 0
# The spares are dont_touch and keep their masters.
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"

# -----------------------------------------------------------------------------
# Cut chain
# -----------------------------------------------------------------------------

# The SI pin of the middle scan flop is left open, which breaks whichever
# chain holds it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SI] disconnect
puts "Opened [$victim getName]/SI"

# The last flop of chain 0 takes the name of a synchronizer's first stage.
set net [[$block findBTerm {scan_out[0]}] getNet]
set last NULL
while {$net ne "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match SDFH* [[$driver getMaster] getName]]} {
    set last $driver
    break
  }
  set input [$driver findITerm A]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}
if {$last ne "NULL"} {
  puts "Renamed [$last getName] to u_negative_sync.stage_1_q"
  $last rename u_negative_sync.stage_1_q
}

write_db $output/layout_figures_bad.odb

# -----------------------------------------------------------------------------
# Feed gap
# -----------------------------------------------------------------------------

# Only the first and last feed points of the first VDD strap are kept.
set source [open $::env(FEED_POINTS)]
set lines  [split [read $source] "\n"]
close $source
set in_vdd 0
set strap  {}
foreach line $lines {
  if {[string match "sources.VDD*" $line]} {
    set in_vdd 1
  } elseif {[string match "sources.*" $line]} {
    set in_vdd 0
  }
  if {$in_vdd && [regexp {^\s*\["M7", ([0-9.]+),} $line -> x]} {
    if {[llength $strap] > 0 && $x ne [lindex $strap 0 0]} {
      break
    }
    lappend strap [list $x $line]
  }
}
set dropped [lmap entry [lrange $strap 1 end-1] {lindex $entry 1}]
set target [open $output/layout_figures_bad_feed_points.toml w]
foreach line $lines {
  if {$line ni $dropped} {
    puts $target $line
  }
}
close $target
puts "Dropped [llength $dropped] feed points from the VDD strap at x = [lindex $strap 0 0] um"
