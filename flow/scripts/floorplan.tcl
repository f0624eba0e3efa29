# =============================================================================
# floorplan.tcl : outline, macro row, taps and keep-outs
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

# Liberty is read after the link, once the threshold flavours in use are known,
# so the link finds masters without timing views.
read_platform_lefs
read_verilog $::env(NETLIST)
suppress_message ORD 2011
link_design ring_stop
unsuppress_message ORD 2011
read_corner_libs ss
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Area of the netlist
# -----------------------------------------------------------------------------

# Plain flops become scan flops after the floorplan, so their growth is
# reported beside the planned figure.
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFH$drive$flavour]
    set growth [expr {[um [$twin getWidth]] - [um [$master getWidth]]}]
    set scan_growth [expr {$scan_growth + $growth * [um [$master getHeight]]}]
  }
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. Cells after placement, scan flops, taps,
# the tree and hold repair come to about 10,700 um2 with the macros, which is
# 56 % of this core.
set die_width   199.800
set die_height  99.900
set margin      1.08
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

set rows        [expr {int(($die_height - 2 * $margin) / $row_height + 1e-6)}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(($die_width - 2 * $margin) / $site_width + 1e-6)}]
set core_width  [expr {$sites * $site_width}]

set core_area [expr {$core_width * $core_height}]
set planned   [expr {100 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100 * ($cell_area + $scan_growth + $macro_area) / $core_area}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_xl [um [$core xMin]]
set core_yl [um [$core yMin]]
set core_xh [um [$core xMax]]
set core_yh [um [$core yMax]]

# -----------------------------------------------------------------------------
# Macros by master and path
# -----------------------------------------------------------------------------

set receive_pattern {(^|[^a-z])(rx|recv|receive)}
set inject_pattern  {(^|[^a-z])(tx|inj|inject)}

set macro_by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_by_name [$inst getName] $inst
  }
}

set data_rx {}
set data_tx {}
set req_rx  {}
set req_tx  {}
foreach name [lsort -dictionary [dict keys $macro_by_name]] {
  set inst   [dict get $macro_by_name $name]
  set master [[$inst getMaster] getName]
  set rx     [regexp $receive_pattern $name]
  set tx     [regexp $inject_pattern $name]
  switch -- $master {
    fakeregfile_128x64 { lappend data_rx $inst }
    fakeregfile_64x64  { lappend data_tx $inst }
    fakeregfile_32x46 {
      if {$rx && !$tx} {
        lappend req_rx $inst
      } elseif {$tx && !$rx} {
        lappend req_tx $inst
      } else {
        utl::error FLW 1 "$name is neither a receive nor an inject macro by its path."
      }
    }
    default { utl::error FLW 2 "$name has the unexpected master $master." }
  }
}
foreach {group count} [list data_rx 5 data_tx 5 req_rx 2 req_tx 2] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 3 "Found [llength [set $group]] $group macros, expected $count."
  }
}

# -----------------------------------------------------------------------------
# Macro row
# -----------------------------------------------------------------------------

# Seven facing pairs, receive queues west and inject queues east, with one
# request pair on the centre line. The west macro of each pair is mirrored so
# that both pin edges face the shared channel. Backs of neighbouring pairs abut.
lassign $data_rx rx0 rx1 rx2 rx3 rx4
lassign $data_tx tx0 tx1 tx2 tx3 tx4
set west_pairs   [list [list $rx4 [lindex $req_rx 0]] [list $rx2 $rx3] [list $rx0 $rx1]]
set centre_pair  [list [lindex $req_rx 1] [lindex $req_tx 0]]
set east_pairs   [list [list [lindex $req_tx 1] $tx0] [list $tx1 $tx2] [list $tx3 $tx4]]

set edge_clear   15.0
set channel_max  6.0
set channel_min  4.8
set macro_widths 0.0
foreach inst [dict values $macro_by_name] {
  set macro_widths [expr {$macro_widths + [um [[$inst getMaster] getWidth]]}]
}
set channel [expr {min($channel_max, ($die_width - 2 * $edge_clear - $macro_widths) / 7.0)}]
if {$channel < $channel_min} {
  utl::error FLW 4 "The macro row needs [format %.2f [expr {$macro_widths + 7 * $channel_min + 2 * $edge_clear}]] um of die width."
}

# Pin centres lie 0.012 um above a multiple of 0.048 um from the macro origin,
# as the M4 tracks do from the die origin, so a macro origin on the 0.048 um
# pitch puts every pin on a track.
set track_pitch 0.048
proc place_row_macro {inst x orient} {
  global core_yh track_pitch
  set height [um [[$inst getMaster] getHeight]]
  set y [expr {floor(($core_yh - $height) / $track_pitch) * $track_pitch}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

set centre [expr {($core_xl + $core_xh) / 2}]
lassign $centre_pair centre_west centre_east
place_row_macro $centre_west [expr {$centre - $channel / 2 - [macro_width $centre_west]}] MY
place_row_macro $centre_east [expr {$centre + $channel / 2}] R0

set x [expr {$centre - $channel / 2 - [macro_width $centre_west]}]
foreach pair $west_pairs {
  lassign $pair left right
  set x [expr {$x - [macro_width $right]}]
  place_row_macro $right $x R0
  set x [expr {$x - $channel - [macro_width $left]}]
  place_row_macro $left $x MY
}
set row_west $x

set x [expr {$centre + $channel / 2 + [macro_width $centre_east]}]
foreach pair $east_pairs {
  lassign $pair left right
  place_row_macro $left $x MY
  set x [expr {$x + [macro_width $left] + $channel}]
  place_row_macro $right $x R0
  set x [expr {$x + [macro_width $right]}]
}
set row_east $x

# -----------------------------------------------------------------------------
# Rows, taps and keep-outs
# -----------------------------------------------------------------------------

# The outer macro edges carry no pins, so a narrow side halo keeps the rows in
# the clear strips beside the row at least as wide as the row floor.
set halo      2.0
set side_halo 0.5
set row_floor 14.0

# Channels carry the macro pins' wires and no cells. Below the shorter macro of
# a pair the channel opens into the rows beneath it.
foreach pair [concat $west_pairs [list $centre_pair] $east_pairs] {
  lassign $pair left right
  set left_box  [$left getBBox]
  set right_box [$right getBBox]
  set low [expr {max([um [$left_box yMin]], [um [$right_box yMin]]) - $halo}]
  create_blockage -region [list [um [$left_box xMax]] $low [um [$right_box xMin]] $core_yh]
}

# Rows narrower than the tap rule can serve are removed rather than left
# without taps: the channels and any sliver beside the row.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x $side_halo \
  -halo_width_y $halo \
  -row_min_width $row_floor

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "Cell area        %9.1f um2" $cell_area]
puts [format "Scan growth      %9.1f um2" $scan_growth]
puts [format "Macro area       %9.1f um2" $macro_area]
puts [format "Die              %9.3f x %.3f um" $die_width $die_height]
puts [format "Core             %9.3f x %.3f um (%d rows)" $core_width $core_height $rows]
puts [format "Utilization      %9.2f %% planned, %.2f %% with scan flops" $planned $projected]
puts [format "Macro channel    %9.3f um" $channel]
puts [format "Row clearance    %9.3f um west, %.3f um east" $row_west [expr {$die_width - $row_east}]]
foreach name [lsort -dictionary [dict keys $macro_by_name]] {
  set inst [dict get $macro_by_name $name]
  set box [$inst getBBox]
  puts [format "  %-40s %-18s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

write_db $flow_out/1_1_floorplan.odb
