# =============================================================================
# floorplan_check_negative.tcl : placed copy with one ring pin moved
# =============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set term  [$block findBTerm {ring_cw_out_dat[5]}]
if {$term eq "NULL"} {
  puts "ring_cw_out_dat\[5\] not found"
  exit 1
}

# Two M4 tracks above its partner on the west edge
set shift [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitch]}]
foreach pin [$term getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set rect  [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer {*}$rect
$pin setPlacementStatus LOCKED

file mkdir [file dirname $::env(NEGATIVE_DB)]
write_db $::env(NEGATIVE_DB)
puts "Moved ring_cw_out_dat\[5\] by [expr {$shift / double([$block getDbUnitsPerMicron])}] um into $::env(NEGATIVE_DB)"
