# rbd lane slices

# find the spine between the two macro columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_x1 0
set spine_x2 [[$block getDieArea] xMax]
set spine_y1 [[$block getDieArea] yMax]
set spine_y2 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![regexp {^u_(strip|dp)[./]} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_x1 [expr {max($spine_x1, [$box xMax] + round($pin_halo * $dbu))}]
  } else {
    set spine_x2 [expr {min($spine_x2, [$box xMin] - round($pin_halo * $dbu))}]
  }
  set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  set spine_y2 [expr {max($spine_y2, [$box yMax])}]
}
puts [format "FLOW spine %.2f..%.2f x %.2f..%.2f um" \
  [expr {$spine_x1 / double($dbu)}] [expr {$spine_x2 / double($dbu)}] [expr {$spine_y1 / double($dbu)}] [expr {$spine_y2 / double($dbu)}]]

# collect each lane's pipeline registers
# The lane index is the number after "lane" in the generate block's name, and the bit index the last subscript.
array unset lane_registers
set shared 0
set slice_count 0
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[$inst isBlock] || ![regexp "^([join $slice_units |])\[./\]" $name]} continue
  if {![regexp -nocase {lanes?[^0-9./]{0,3}([0-9]+)} $name -> lane]} {
    incr shared
    continue
  }
  set bit 0
  set base $name
  regexp {^(.*?)\\?\[([0-9]+)\\?\][^\[]*$} $name -> base bit
  lappend lane_registers($lane) [list $base $bit $name]
  incr slice_count
}
set lanes [lsort -integer [array names lane_registers]]
if {[llength $lanes] != 16} {
  error "FLOW found slice registers in [llength $lanes] lanes, expected 16"
}
puts "FLOW slice registers: $slice_count in [llength $lanes] lanes, $shared registers outside the lanes left to the placer"

# list the fixed cells of every row, to step around taps
# Taps come out of tapcell LOCKED, so both fixed states count.
set rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  lappend rows [list $y [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set rows [lsort -integer -index 0 $rows]
array unset blocked
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  lappend blocked([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_x {y x width} {
  global blocked
  if {![info exists blocked($y)]} { return $x }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $blocked($y) {
      lassign $span x1 x2
      if {$x < $x2 && $x1 < $x + $width} {
        set x $x2
        set moved 1
      }
    }
  }
  return $x
}

# place each lane in its band, bits in order up the columns
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_height [expr {($spine_y2 - $spine_y1) / 16.0}]
set assignment [open $build_dir/$slice_file w]
set placed 0
foreach lane $lanes {
  set registers [lsort -dictionary -index 0 [lsort -integer -index 1 $lane_registers($lane)]]
  set band_y1 [expr {$spine_y1 + $lane * $band_height}]
  set band_y2 [expr {$band_y1 + $band_height}]
  set band_rows {}
  foreach row $rows {
    lassign $row y orient x1 x2
    if {$y >= $band_y1 && $y + 270 <= $band_y2 && $x1 <= $spine_x1 && $x2 >= $spine_x2} {
      lappend band_rows $row
    }
  }
  set row_count [llength $band_rows]
  set column_count [expr {int(ceil(double([llength $registers]) / $row_count))}]
  set column_pitch [expr {($spine_x2 - $spine_x1) / double($column_count)}]
  set index 0
  foreach register $registers {
    set name [lindex $register 2]
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$column_pitch < $width + 2 * $site_width} {
      error "FLOW lane $lane: $column_count register columns do not fit the spine"
    }
    lassign [lindex $band_rows [expr {$index % $row_count}]] y orient row_x1
    set column [expr {$index / $row_count}]
    set x [expr {$spine_x1 + round($column * $column_pitch + ($column_pitch - $width) / 2)}]
    set x [expr {$row_x1 + (($x - $row_x1) / $site_width) * $site_width}]
    set x [free_x $y $x $width]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend blocked($y) [list $x [expr {$x + $width}]]
    puts $assignment [format "%s\t%d\t%.3f\t%.3f\t%s" $name $lane [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
    incr index
    incr placed
  }
}
close $assignment
puts "FLOW placed $placed slice registers in [llength $lanes] lanes, assignment in $build_dir/$slice_file"
