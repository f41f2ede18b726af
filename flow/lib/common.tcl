# flow library: shared procedures

source flow/rbd/setup.tcl
set_thread_count $thread_count

# read technology, cells and macros
proc read_libraries {} {
  global platform_dir vt_flavors vt_names macro_masters setup_corner
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach flavor $vt_flavors {
    set vt [dict get $vt_names $flavor]
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${setup_corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# open the database of an earlier stage
proc read_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "FLOW wrote $build_dir/$name.odb"
}

# read the SDC and stop on any name that matches nothing
proc read_constraints {file} {
  global platform_dir
  if {![file exists $file]} {
    error "FLOW constraints $file not found"
  }
  tee -variable sdc_log [list read_sdc $file]
  set unmatched {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matches? nothing|no valid objects|no (ports|pins|cells|nets|clocks) matched} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    error "FLOW $file: [llength $unmatched] constraint(s) match nothing"
  }
  source $platform_dir/setRC.tcl

  # apply sign-off derates, 10% on the typical-only SRAMs
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach master [macro_masters_in_design] {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
  }
}

proc macro_masters_in_design {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters && $master ni $found} {
      lappend found $master
    }
  }
  return $found
}

# stop on unconstrained endpoints and other setup faults
proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {[string trim $setup_log] ne ""} {
    error "FLOW check_setup reports problems (unconstrained endpoints, unclocked registers or loops)"
  }
  puts "FLOW check_setup clean"
}

# macros of the block, by master name
proc block_macros {} {
  global macro_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend found $inst
    }
  }
  return $found
}

# stop on a macro that is unplaced, outside the core, off the grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [block_macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW illegal macro $name: status [$inst getPlacementStatus]"
      incr faults
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      puts "FLOW illegal macro $name: outside the core"
      incr faults
    }
    if {$x1 % $grid != 0 || $y1 % $grid != 0} {
      puts "FLOW illegal macro $name: off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        puts "FLOW illegal macro $name: overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {$faults > 0} {
    error "FLOW $faults macro fault(s)"
  }
  puts "FLOW [llength $boxes] macros legal"
}

# stop on a supply pin without a supply net, or a grid that fails its check
proc check_supplies {{floorplanning 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "FLOW unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "FLOW $open supply pin(s) unconnected"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "FLOW supplies connected"
}

# restrict the resizer and the router to the block's cells and layers
proc set_implementation_limits {} {
  global signal_layers clock_layers platform_dir
  set_cell_limits
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}

# the cells that repairs may not use
proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
