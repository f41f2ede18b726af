# congestion from global routing

proc report_congestion {file {options {-congestion_iterations 30}}} {
  global pin_halo
  file delete $file
  global_route -allow_congestion {*}$options -congestion_report_file $file -verbose
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # find the spine and the macros' pin edges
  set spine_x1 0
  set spine_x2 [[$block getDieArea] xMax]
  set spine_y1 [[$block getDieArea] yMax]
  set spine_y2 0
  set escapes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend escapes [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($pin_halo * $dbu)}] [$box yMax]]
    } else {
      lappend escapes [list [expr {[$box xMin] - round($pin_halo * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[$inst getOrient] eq "MY"} {
      set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    } else {
      set spine_x2 [expr {min($spine_x2, [$box xMin])}]
    }
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    set spine_y2 [expr {max($spine_y2, [$box yMax])}]
  }

  # count nets across horizontal cuts of the spine against its vertical tracks
  set cuts {}
  for {set lane 1} {$lane < 16} {incr lane} {
    lappend cuts [expr {$spine_y1 + $lane * ($spine_y2 - $spine_y1) / 16}]
  }
  array set crossing {}
  foreach cut $cuts { set crossing($cut) 0 }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set ys {}
    set xs {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] < 2} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {$x < $spine_x1 || $x > $spine_x2} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach cut $cuts {
      if {$low < $cut && $high > $cut} { incr crossing($cut) }
    }
  }
  set width [expr {($spine_x2 - $spine_x1) / double($dbu)}]
  set tracks [expr {int($width / 0.036) + int($width / 0.048) + int(2.0 / 3.0 * $width / 0.064)}]
  set worst 0
  foreach cut $cuts { set worst [expr {max($worst, $crossing($cut))}] }
  puts [format "FLOW spine %.1f um wide: worst lane cut crossed by %d nets against %d vertical tracks on M3, M5 and two thirds of M7" $width $worst $tracks]

  # sort overflow markers by zone
  set spine 0
  set escape 0
  set other 0
  if {[file exists $file]} {
    set input [open $file]
    while {[gets $input line] >= 0} {
      if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} continue
      set x [expr {($x1 + $x2) / 2 * $dbu}]
      set y [expr {($y1 + $y2) / 2 * $dbu}]
      set zone other
      foreach box $escapes {
        lassign $box ex1 ey1 ex2 ey2
        if {$x >= $ex1 && $x <= $ex2 && $y >= $ey1 && $y <= $ey2} { set zone escape }
      }
      if {$zone eq "other" && $x >= $spine_x1 && $x <= $spine_x2 && $y >= $spine_y1 && $y <= $spine_y2} { set zone spine }
      incr $zone
    }
    close $input
  }
  puts "FLOW overflow markers: $spine in the spine, $escape at macro pin edges, $other elsewhere"
}
