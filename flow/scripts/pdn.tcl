# =============================================================================
# pdn.tcl : seven-layer power grid and macro grids
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $flow_out/1_2_scan.odb

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_xl [um [$core xMin]]
set core_yl [um [$core yMin]]
set core_xh [um [$core xMax]]
set core_yh [um [$core yMax]]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap plan
# -----------------------------------------------------------------------------

# M5 and M7 straps run as VDD and VSS pairs near 10.8 um apart, the outer pairs
# 2 um inside the core edges, so every rail is fed within 5.4 um. A via stack
# from the rails to M5 takes about one M4 track in five next to each rail, over
# the strap's width only, so the ring bus keeps most of M4 between the pairs.
set m5_width    0.696
set m7_width    0.544
set pair_gap    0.496
set edge_inset  2.0
set pair_width  [expr {2 * $m7_width + $pair_gap}]
set span        [expr {$core_xh - $core_xl - 2 * $edge_inset - $pair_width}]
set pairs       [expr {round($span / 10.8)}]
set strap_pitch [expr {floor(1000 * $span / $pairs) / 1000.0}]
set m7_offset   [expr {$edge_inset + ($span - $pairs * $strap_pitch) / 2}]
set m5_offset   [expr {$m7_offset + ($m7_width - $m5_width) / 2}]
set m5_gap      [expr {$pair_gap + $m7_width - $m5_width}]

# M6 straps are narrow and one pair to 25.2 um over the block, the top pair
# across every macro. Over the macro band, narrower pairs stand 3.15 um apart,
# so that each macro strap is fed every few microns. Trimming ends each strap
# on the outermost M5 strap, short of the ring pin strips on the west and east
# edges.
set m6_pitch    25.2
set m6_width    0.288
set m6_gap      0.512
set m6_offset   [expr {fmod($core_yh - $core_yl - 12.6, $m6_pitch)}]
set band_pitch  [expr {$m6_pitch / 8}]
set band_width  0.16
set band_low    $core_yh
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_low [expr {min($band_low, [um [[$inst getBBox] yMin]])}]
  }
}
set band_top    [expr {$core_yh - $core_yl - 12.6}]
set band_below  [expr {int(floor(($band_top - ($band_low - $core_yl)) / $band_pitch))}]
set band_first  [expr {$band_top - $band_below * $band_pitch}]
set band_above  [expr {int(floor(($core_yh - $core_yl - $band_top - 1.0) / $band_pitch))}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $strap_pitch \
  -spacing $m5_gap -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing $m6_gap -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $band_width -pitch $band_pitch \
  -spacing $m6_gap -offset $band_first -number_of_straps $band_below
add_pdn_stripe -grid core -layer M6 -width $band_width -pitch $band_pitch \
  -spacing $m6_gap -offset [expr {$band_top + $band_pitch}] -number_of_straps $band_above
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $strap_pitch \
  -spacing $pair_gap -offset $m7_offset

# Rows that end against a macro side are fed from their own end. Where the
# regular pairs leave more than 3 um of rail beyond the last pair, one more pair
# stands against the halo, so that no rail hangs out by up to a whole pitch.
set pattern {}
for {set k 0} {$k <= $pairs} {incr k} {
  lappend pattern [expr {$core_xl + $m5_offset + $k * $strap_pitch}]
}
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] > $core_xl + 0.01} {
    dict set row_ends [format %.3f [um [$box xMin]]] west
  }
  if {[um [$box xMax]] < $core_xh - 0.01} {
    dict set row_ends [format %.3f [um [$box xMax]]] east
  }
}
set edge_pairs {}
dict for {end side} $row_ends {
  set nearest 1e9
  set new [expr {$side eq "east" ? $end - $pair_width - 0.3 : $end + 0.3}]
  foreach x [concat $pattern $edge_pairs] {
    set inner [expr {$side eq "east" ? $end - $x - $pair_width : $x - $end}]
    if {$inner >= 0} {
      set nearest [expr {min($nearest, $inner)}]
    } elseif {$inner > -$pair_width - 0.3} {
      set new [expr {$side eq "east" ? $x - $pair_width - 0.3 : $x + $pair_width + 0.3}]
    }
  }
  if {$nearest > 3.0} {
    lappend edge_pairs $new
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_gap \
      -offset [expr {$new - $core_xl}] -pitch $strap_pitch -number_of_straps 1
  }
}
puts "Pairs at row ends: [lmap x $edge_pairs {format %.3f $x}]"

# V6 cuts at the generator's own pitch break the kit's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across the whole macro. M5 straps
# cross them every 1.35 um inside the macro outline, at least 0.6 um from both
# edges so that none stands over the pin edge. Each master gets its own count.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] [um [[$inst getMaster] getWidth]]
  }
}
set macro_pitch 1.35
set macro_strap 0.312
dict for {master width} $macro_masters {
  set count [expr {int(floor(($width - 1.2 - $macro_pitch / 2 - $macro_strap) / $macro_pitch)) + 1}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $master -layer M5 -width $macro_strap -pitch $macro_pitch \
    -spacing [expr {$macro_pitch / 2 - $macro_strap}] -offset 1.1 -number_of_straps $count
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $flow_out/2_1_pdn.odb
