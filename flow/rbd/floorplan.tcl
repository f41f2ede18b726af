# rbd floorplan

# core box in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_row {y} {
  global core_y1
  return [expr {$core_y1 + round(($y - $core_y1) / 0.27) * 0.27}]
}

proc snap_site {x} {
  global core_x1
  return [expr {$core_x1 + round(($x - $core_x1) / 0.054) * 0.054}]
}

# find macros by master, ordered by instance name
proc macros_of {master prefix count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$prefix\[./\]" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "FLOW expected $count $master macros under $prefix, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

set strip [macros_of fakeram7_64x256 u_strip 4]
set cost [macros_of fakeram7_64x256 u_dp 2]
set decision [macros_of fakeram_256x64 u_decision 4]
foreach role {R0 R1 R2 R3} name $strip { set macro($role) $name }
foreach role {P0 P1} name $cost { set macro($role) $name }
foreach role {D0 D1 D2 D3} name $decision { set macro($role) $name }
foreach role [lsort [array names macro]] {
  puts "FLOW macro $role = $macro($role)"
}

set wide_master [[ord::get_db] findMaster fakeram7_64x256]
set wide_width [expr {[$wide_master getWidth] / double($dbu)}]
set wide_height [expr {[$wide_master getHeight] / double($dbu)}]
set narrow_master [[ord::get_db] findMaster fakeram_256x64]
set narrow_width [expr {[$narrow_master getWidth] / double($dbu)}]
set narrow_height [expr {[$narrow_master getHeight] / double($dbu)}]

# stack three macros a column, centred in the core height
set column_height [expr {3 * $wide_height + 2 * $stack_gap}]
if {$column_height > $core_y2 - $core_y1} {
  error [format "FLOW macro column of %.2f um does not fit the core height of %.2f um" $column_height [expr {$core_y2 - $core_y1}]]
}
set column_y [snap_row [expr {($core_y1 + $core_y2 - $column_height) / 2}]]
set column_top [expr {$column_y + $column_height}]

# size the spine from the lanes' pipeline registers
# Synthesis names only the registers by hierarchy, so their area sets the width, at a density that leaves room for the lane logic.
set slice_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp "^([join $slice_units |])\[./\]" [$inst getName]]} {
    set slice_area [expr {$slice_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set spine_width [expr {$slice_area / ($column_height * $slice_density) + 2 * $pin_halo}]
puts [format "FLOW slice registers %.1f um2, spine %.2f um wide" $slice_area $spine_width]

# place the west column, mirrored so that its pins face the spine
set west_x [snap_site [expr {$core_x1 + $input_zone_width}]]
foreach role {R0 R1 R2} level {0 1 2} {
  place_macro -macro_name $macro($role) -orientation MY \
    -location [list $west_x [expr {$column_y + $level * ($wide_height + $stack_gap)}]]
}

# place the east column facing west across the spine
set east_x [snap_site [expr {$west_x + $wide_width + $spine_width}]]
foreach role {R3 P0 P1} level {0 1 2} {
  place_macro -macro_name $macro($role) -orientation R0 \
    -location [list $east_x [expr {$column_y + $level * ($wide_height + $stack_gap)}]]
}

# place the decision pairs facing each other across the traceback
# The west pair abuts the east column within the row halo, so no short rows are left between them.
set pair_height [expr {2 * $narrow_height + $stack_gap}]
set pair_y [snap_row [expr {($core_y1 + $core_y2 - $pair_height) / 2}]]
set pair_west_x [snap_site [expr {$east_x + $wide_width + 2 * $row_halo}]]
set pair_east_x [snap_site [expr {$pair_west_x + $narrow_width + $traceback_width}]]
foreach role {D0 D1} level {0 1} {
  place_macro -macro_name $macro($role) -orientation MY \
    -location [list $pair_west_x [expr {$pair_y + $level * ($narrow_height + $stack_gap)}]]
}
foreach role {D2 D3} level {0 1} {
  place_macro -macro_name $macro($role) -orientation R0 \
    -location [list $pair_east_x [expr {$pair_y + $level * ($narrow_height + $stack_gap)}]]
}
set east_zone [expr {$core_x2 - $pair_east_x - $narrow_width}]
if {$east_zone < $row_min_width} {
  error [format "FLOW east zone of %.2f um is narrower than a tapped row" $east_zone]
}

# keep the pin edges free for escape routing and hold buffers
# The blockages are soft: global placement keeps out, while repair buffers may still be legalized there.
foreach role [lsort [array names macro]] {
  set inst [$block findInst $macro($role)]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + [um $pin_halo]}]
  } else {
    set x1 [expr {[$box xMin] - [um $pin_halo]}]
    set x2 [$box xMin]
  }
  set halo [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $halo setSoft
}

# reserve the NoC bands on M7
# Each band is a third of the band period wide and centred in it, so the bands hold exactly a third of the M7 tracks.
set noc [[ord::get_db_tech] findLayer $noc_layer]
set noc_grid [$block findTrackGrid $noc]
set noc_tracks [$noc_grid getGridX]
set track_count [llength $noc_tracks]
if {$track_count % (3 * $noc_bands) != 0} {
  error "FLOW $track_count $noc_layer tracks do not split into $noc_bands bands"
}
set track_pitch [expr {[lindex $noc_tracks 1] - [lindex $noc_tracks 0]}]
set band_period [expr {$track_count / $noc_bands}]
set band_tracks [expr {$band_period / 3}]
for {set band 0} {$band < $noc_bands} {incr band} {
  set first [expr {$band * $band_period + $band_tracks}]
  set last [expr {$first + $band_tracks - 1}]
  set x1 [expr {[lindex $noc_tracks $first] - $track_pitch / 2}]
  set x2 [expr {[lindex $noc_tracks $last] + $track_pitch / 2}]
  odb::dbObstruction_create $block $noc $x1 [$die yMin] $x2 [$die yMax]
}
puts [format "FLOW NoC: %d bands of %d %s tracks, %d of %d tracks reserved" \
  $noc_bands $band_tracks $noc_layer [expr {$noc_bands * $band_tracks}] $track_count]

# spread pins along an edge on the tracks of alternating layers
proc place_edge_pins {edge names layers from to} {
  global die_x2 die_y2
  set block [ord::get_db_block]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / 1000.0}]
    set position [expr {$from + $index * $step}]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set position [expr {($origin + round(($position * 1000 - $origin) / double($pitch)) * $pitch) / 1000.0}]
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.4 $width] }
      east  { set location [list $die_x2 $position]; set size [list 0.4 $width] }
      south { set location [list $position 0]; set size [list $width 0.4] }
      north { set location [list $position $die_y2]; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# place disparity pins west, lane 0 to the south
set west_pins [concat disp_tvalid disp_tready disp_tlast disp_tuser [bus disp_tid 2] [bus disp_tdata 256]]
place_edge_pins west $west_pins [dict get $pin_layers west] [expr {$column_y + 1.0}] [expr {$column_top - 1.0}]

# place boundary stream pins east, beside the output FIFO
set east_pins [concat [bus bnd_tdata 64] bnd_tvalid bnd_tready bnd_tlast]
set east_middle [expr {($core_y1 + $core_y2) / 2}]
place_edge_pins east $east_pins [dict get $pin_layers east] [expr {$east_middle - 25.0}] [expr {$east_middle + 25.0}]

# place AHB-Lite pins north, over the register file
set north_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hwdata 32] ahb_hready ahb_hreadyout [bus ahb_hrdata 32] ahb_hresp ahb_irq]
place_edge_pins north $north_pins [dict get $pin_layers north] [expr {$east_x + 2.0}] [expr {$core_x2 - 2.0}]

# place clocks, resets and scan south, under the spine
set south_pins [concat core_clk fabric_clk core_rst_n fabric_rst_n scan_en scan_mode [bus scan_in 16] [bus scan_out 16]]
set spine_middle [expr {($west_x + $wide_width + $east_x) / 2}]
place_edge_pins south $south_pins [dict get $pin_layers south] [expr {$spine_middle - 19.0}] [expr {$spine_middle + 19.0}]
