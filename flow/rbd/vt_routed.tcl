# rbd threshold-voltage round on the routed wires

# The ECO rounds route every net again, so their repairs are timed on routes that then change (run O2: setup
# from -32.5 ps at the estimate to -78.7 ps once routed). The three flavors of a cell share its footprint and
# pin shapes, so a swap between them moves no cell and changes no wire. This round repairs by flavor alone, on
# the block's own extraction, and routes nothing.
source flow/lib/common.tcl
source flow/lib/closure.tcl

set from_stage [expr {[info exists ::env(FLOW_VT_FROM)] ? $::env(FLOW_VT_FROM) : "5_4_eco"}]
set to_stage [expr {[info exists ::env(FLOW_VT_TO)] ? $::env(FLOW_VT_TO) : "5_5_vt"}]
set swap_file $build_dir/${to_stage}.swaps

# apply the chosen swaps to the routed block in a session of its own
# Run O5 wrote the block from the session that had extracted it, and sign-off's drc then found 41,886
# V1.M2.EN.2 and 3,053 M3.S.6 markers, which stock blocks do not have. Every other stage writes its database
# before extracting, or routes again after it. So the session that chooses the swaps only lists them, and this
# step applies them to the database as the ECO round wrote it.
if {[info exists ::env(FLOW_VT_STEP)] && $::env(FLOW_VT_STEP) eq "apply"} {
  read_stage_corners $from_stage {SS}
  set block [ord::get_db_block]
  set input [open $swap_file]
  set applied 0
  foreach line [split [read $input] "\n"] {
    if {[llength $line] != 2} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "FLOW $swap_file names $name and $master_name, which the database lacks"
    }
    $inst swapMaster $master
    incr applied
  }
  close $input
  puts "FLOW $applied flavor swaps applied from $swap_file"
  report_vt_mix
  write_stage $to_stage
  exit
}

# read the routed block at every corner that sign-off times
read_stage_corners $from_stage {SS FF TT}
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# extract the wires and read them at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${to_stage}_start.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build_dir/${to_stage}_start.spef
}
report_parasitic_annotation

# read the SDC again on the extracted wires
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing "routed, before the flavor round"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set faster {R L L SL SL SL}
set slower {SL L L R R R}

# the instance behind a timing pin, or NULL
proc pin_inst {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { return NULL }
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
}

# the master one flavor along, or NULL
proc next_flavor {inst direction} {
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isBlock]} { return NULL }
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base flavor]} { return NULL }
  if {[regexp {^(ICG|DLL|DHL|TIE|TAP|FILL|DECAP)} $base]} { return NULL }
  set next [dict get [set ::$direction] $flavor]
  if {$next eq $flavor} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

# the pins of the paths under a slack, read before any other timing query
# A slack query updates the timing, after which the paths found earlier can no longer be read.
proc path_pins {min_max slack_max count} {
  set pins {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  return $pins
}

# the least slack of any path through a cell's pins, in ps
proc cell_slack {cell min_max} {
  set least 1e6
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_$min_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1.0} continue
    set least [expr {min($least, $slack * 1e12)}]
  }
  return $least
}

# swap the chosen instances and note their masters
set ::swaps {}
proc swap_all {choices} {
  dict for {name master} $choices {
    [[ord::get_db_block] findInst $name] swapMaster $master
    dict set ::swaps $name [$master getName]
  }
  return [dict size $choices]
}

# speed up setup paths by SLVT where hold allows
# Every cell on a path under the setup margin goes one flavor faster unless a path through one of its pins has
# less hold slack than the guard. The registers count too: a capture register's setup time and a launch
# register's clock-to-output fall with the flavor.
proc speed_setup_paths {margin_ps hold_guard_ps rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set choices {}
    set seen {}
    foreach pin [path_pins max [expr {$margin_ps * 1e-12}] 100000] {
      set inst [pin_inst $pin]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [next_flavor $inst faster]
      if {$master eq "NULL" || [cell_slack [get_cells -of_objects $pin] min] < $hold_guard_ps} continue
      dict set choices [$inst getName] $master
    }
    set swapped [swap_all $choices]
    incr total $swapped
    puts [format "FLOW setup round %d: %d cells to a faster flavor, setup WNS %.1f ps, hold WNS %.1f ps" $round $swapped \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$swapped == 0} break
  }
  puts "FLOW $total cells swapped to a faster flavor"
}

# slow down hold paths where setup allows
# One cell a path and round goes one flavor slower: the one with the most setup slack, if that is above the
# guard. The launching register counts, since its clock-to-output grows with the flavor.
proc slow_hold_paths {setup_guard_ps rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set choices {}
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
      set pins {}
      foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { lappend pins $pin }
      }
      lappend paths $pins
    }
    foreach pins $paths {
      set best ""
      set best_slack $setup_guard_ps
      foreach pin $pins {
        set inst [pin_inst $pin]
        if {$inst eq "NULL" || [dict exists $choices [$inst getName]]} continue
        set master [next_flavor $inst slower]
        if {$master eq "NULL"} continue
        set setup [cell_slack [get_cells -of_objects $pin] max]
        if {$setup > $best_slack} {
          set best [list [$inst getName] $master]
          set best_slack $setup
        }
      }
      if {$best ne ""} {
        dict set choices {*}$best
      }
    }
    set swapped [swap_all $choices]
    incr total $swapped
    puts [format "FLOW hold round %d: %d cells to a slower flavor, setup WNS %.1f ps, hold WNS %.1f ps" $round $swapped \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$swapped == 0} break
  }
  puts "FLOW $total cells swapped to a slower flavor"
}

# speed up the drivers of pins over the slew limit
proc speed_slow_drivers {hold_guard_ps} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set choices {}
  set pins 0
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_pins -quiet $name] }
    if {$pin eq ""} continue
    incr pins
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [pin_inst $driver]
      if {$inst eq "NULL" || [dict exists $choices [$inst getName]]} continue
      set master [next_flavor $inst faster]
      if {$master eq "NULL" || [cell_slack [get_cells -of_objects $driver] min] < $hold_guard_ps} continue
      dict set choices [$inst getName] $master
    }
  }
  puts "FLOW $pins pins over the slew limit: [swap_all $choices] drivers swapped to a faster flavor"
}

# repair setup, then hold, by flavor
speed_setup_paths 5 15 4
report_stage_timing "after the setup swaps"
slow_hold_paths 25 12
report_stage_timing "after the hold swaps"
speed_slow_drivers 15
report_stage_timing "after the slew swaps"
report_check_types -max_slew -max_capacitance -violators
report_vt_mix

# time scan shift as well
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_stage_timing "in scan shift"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# list the swaps for the step that applies them
set output [open $swap_file w]
dict for {name master} $::swaps {
  puts $output [list $name $master]
}
close $output
puts "FLOW [dict size $::swaps] flavor swaps listed in $swap_file"
