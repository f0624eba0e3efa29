# =============================================================================
# spare_check_negative.tcl : bad copies for the spare check
# =============================================================================

set output $::env(NEGATIVE_DIR)
file mkdir $output

# Bad copies come only from spares that no fix has used, so the faults stay
# visible once a fix has wired the first groups.
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set handle [open $::env(SPARE_USED)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      dict set used [lindex $line 0] 1
    }
  }
  close $handle
}

proc spares_of {block kind} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^eco_spare_g\\d+_\\d+_${kind}_\\d+\$" [$inst getName]] && ![dict exists $::used [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# dont_touch is lifted for the edit and set again, so only the intended
# fault is left in each copy. The database is read once, so each fault is
# taken back after its copy is written.
proc edit_net {net body} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $body
  $net setDoNotTouch $held
}

proc first_logic_input {block} {
  foreach inst [$block getInsts] {
    if {[string match eco_spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm A]
    if {[$term getNet] ne "NULL"} {
      return $term
    }
  }
  utl::error FLW 90 "No buffer input found."
}

# -----------------------------------------------------------------------------
# Spare moved by one site
# -----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set victim [lindex [spares_of $block nand2] 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$victim getLocation] x y
proc relocate {inst x y} {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
relocate $victim [expr {$x + $site}] $y
write_db $output/spare_moved.odb
puts "Moved [$victim getName] by one site into $output/spare_moved.odb"
relocate $victim $x $y

# -----------------------------------------------------------------------------
# Spare output loaded
# -----------------------------------------------------------------------------

set victim [lindex [spares_of $block inv] 0]
set load   [first_logic_input $block]
set before [$load getNet]
set net    [odb::dbNet_create $block eco_spare_negative_net]
edit_net $before {
  $load disconnect
}
$victim setDoNotTouch 0
[$victim findITerm Y] connect $net
$load connect $net
$victim setDoNotTouch 1
write_db $output/spare_loaded.odb
puts "[$victim getName]/Y drives [[$load getInst] getName]/A in $output/spare_loaded.odb"
$victim setDoNotTouch 0
[$victim findITerm Y] disconnect
$load disconnect
edit_net $before {
  $load connect $before
}
odb::dbNet_destroy $net
$victim setDoNotTouch 1

# -----------------------------------------------------------------------------
# Spare input off its tie net
# -----------------------------------------------------------------------------

set victim [lindex [spares_of $block nor2] 0]
set pin    [$victim findITerm A]
set other  [[first_logic_input $block] getNet]
$victim setDoNotTouch 0
edit_net [$pin getNet] {
  $pin disconnect
}
edit_net $other {
  $pin connect $other
}
$victim setDoNotTouch 1
write_db $output/spare_untied.odb
puts "[$victim getName]/A moved onto [$other getName] in $output/spare_untied.odb"
