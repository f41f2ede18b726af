# rbd power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# follow-pin rails and the M5 and M6 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps midway between the NoC bands
# They sit at whole band periods from the die's west edge, the centre of each free stretch, so no M7 shape enters a band.
set band_um [expr {$band_period * $track_pitch / double($dbu)}]
set m7_width 0.544
set m7_spacing 2.0
set m7_offset [expr {$band_um - $core_x1 - $m7_spacing / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_um -offset $m7_offset

# wide M8 and M9 straps, the block's supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$band_um / 2}] -offset 4.0

# connect the layers
# M6 to M7 and M8 to M9 take wider cut pitches, because pdngen's default arrays break the kit's via spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# strap every macro's M4 supply pins with M5
define_pdn_grid -name macros -macro -voltage_domains CORE -cells $macro_masters \
  -orient {R0 MY MX R180} -halo [list $row_halo $row_halo $row_halo $row_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
