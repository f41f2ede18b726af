# floorplan stage
source flow/lib/common.tcl

# read the netlist
read_libraries
read_verilog $netlist
link_design $design

# measure cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "FLOW netlist: %d instances, cells %.1f um2, macros %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]

# size the outline from the utilization and aspect ratio
# The die width is a whole number of M7 band periods (18 tracks), so that the NoC bands take exactly a third of the tracks.
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set margin $core_margin
set b [expr {2.0 * $margin * (1.0 + $aspect_ratio)}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect_ratio)}]
set row_height 0.27
set m7_period [expr {18 * 0.064}]
set die_height [format %.3f [expr {round($height / $row_height) * $row_height}]]
set die_width [format %.3f [expr {round($aspect_ratio * $die_height / $m7_period) * $m7_period}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [format %.3f [expr {$die_width - $margin}]] [format %.3f [expr {$die_height - $margin}]]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "FLOW outline: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
  $die_width $die_height [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

# place macros, keep-outs, NoC bands and pins
source flow/rbd/floorplan.tcl
check_macros

# insert taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo -halo_width_y $row_halo \
  -row_min_width $row_min_width

# build the power grid
source flow/rbd/pdn.tcl
check_supplies 1

write_stage 1_floorplan
