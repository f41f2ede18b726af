# rbd power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# follow-pin rails and the M5 and M6 mesh
# M5 and M6 run at 5.4 um, because under the NoC bands M6 alone carries the current sideways to the nearest M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 strap pairs in the free stretches between the NoC bands
# Four pairs stand evenly in each 34 um stretch and two in each 17 um stretch at the west and east edges, 1 um clear of the bands.
# Every strap is centred on an M7 track, so the pairs take whole tracks only. Note that pdngen takes a wide strap's offset at its centre line.
set band_um [expr {$band_period * $track_pitch / double($dbu)}]
set half_stretch_um [expr {$band_tracks * $track_pitch / double($dbu)}]
set period_start [expr {([lindex $noc_tracks 0] - $track_pitch / 2) / double($dbu)}]
set track_um [expr {$track_pitch / double($dbu)}]
set m7_width 0.544
set m7_spacing 2.016
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set band_margin 1.0
set pair_step [expr {(2 * $half_stretch_um - 2 * $band_margin - $pair_width) / 3}]
set west_pair [expr {$half_stretch_um - $band_margin - $pair_width / 2}]
set east_pair [expr {2 * $half_stretch_um + $band_margin + $pair_width / 2}]
foreach pair_centre [list [expr {$west_pair - $pair_step}] $west_pair $east_pair [expr {$east_pair + $pair_step}]] {
  set first_centre [expr {$period_start + $pair_centre - ($m7_width + $m7_spacing) / 2}]
  set first_centre [expr {$period_start + $track_um / 2 + round(($first_centre - $period_start - $track_um / 2) / $track_um) * $track_um}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_um \
    -offset [expr {$first_centre - $core_x1}]
}

# wide M8 and M9 straps, the block's supply pins on M9
# M9 covers three fifths of the core, because the feed reaches the block only under the Pad-layer strap pairs and M9 carries the current north and south from there.
# The kit allows M9 at most 2.0 um wide (rule M9.W.5; run K's 4.4 um straps broke it 46 times in the sign-off run's drc), so each
# rail has two 1.9 um straps in each quarter band, where it had one of 4.4 um: 86% of the metal. The four straps stand 1.2 um
# apart, and a quarter band's group 1.66 um from the next, against the 1.0 um that wide M9 needs; pdngen kept only the first of
# two calls on one layer, so one call lays all four. The offset is the first strap's centre line.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
set m9_width 1.9
set m9_spacing 1.2
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr {$band_um / 4}] \
  -nets {VSS VSS VDD VDD} -offset [expr {4.0 - ($m9_width + $m9_spacing) / 2}]

# connect the layers
# M6 to M7 and M8 to M9 take wider cut pitches, because pdngen's default arrays break the kit's via spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# strap every macro's M4 supply pins with M5
# The grid's halo is half the row halo, so that the core's M5 straps still reach the last rail below and beside each macro.
set grid_halo [expr {$row_halo / 2}]
define_pdn_grid -name macros -macro -voltage_domains CORE -cells $macro_masters \
  -orient {R0 MY MX R180} -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
