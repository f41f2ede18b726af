# rbd ECO

# The round repairs timing on the routed block, then routes the block again from new guides, before fill.
# Sign-off's parasitics are read where ECO_SPEF_DIR names them, else the block is extracted afresh.
source flow/lib/common.tcl
source flow/lib/closure.tcl
source flow/lib/congestion.tcl

# read the routed block with the built trees
read_stage_corners 5_2_route {SS FF}
release_port_buffers
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
# The routing layers are set only after the repairs: once they are, the global router watches every cell, and a resize
# on the routed block crashed in its callback (signal 11 in GRouteDbCbk::instItermsDirty from dbInst::swapMaster, run K).
set_cell_limits

# read parasitics per corner
# ECO_SPEF_DIR names the parasitics folder of the sign-off run to start from.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_3_eco_start.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_3_eco_start.spef
  }
}
report_stage_timing "before the ECO"

# a cell's master without its threshold-voltage flavor, which names its footprint and pin shapes
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# note the nets and cells before the repair
set block [ord::get_db_block]
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
set masters_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters_before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
}

# swap the logic on failing setup paths to SLVT
# A swap between flavors keeps the footprint and the pin shapes, so those cells keep their place and wires.
swap_failing_paths_to_slvt 4
report_stage_timing "after the SLVT swap"

# repair slew and setup on the extracted parasitics
# With the routing layers not yet set, both ran on run K's routed block: repair_design mended 88 slew misses with
# 61 buffers, and repair_timing took setup from -29.5 to -5.4 ps. New nets have no parasitics until the block is
# routed again, so the figures after them are estimates, and the route below decides.
repair_design
report_stage_timing "after repair_design"
repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -max_passes 100
swap_failing_paths_to_slvt 2
report_stage_timing "after setup repair"

# repair hold with the delay cells freed
# The repairs work on the extracted parasitics, and new nets get none. Under incremental global routing the resizer
# failed to build trees from the global routes (RSZ-0074), so the block is routed globally afterwards.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
time_port_hold
isolate_scan_inputs scan_hold_eco
repair_timing -hold -hold_margin 10
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $delay_cells

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [lindex [dict get $masters_before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_slices

# count the nets whose pins changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
  }
}
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $touched $name] || ![dict exists $nets_before $name]
      || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    incr changed
  }
}
puts "FLOW $changed nets changed by the ECO"

# set the routing layers, now that the repairs are done
set_implementation_limits

# route the block again from new guides
# The detailed router routes every net that has a guide, and global_route gives every net one, so a net whose old
# wires were kept was routed a second time over them: on run K's ECO that made 2,926,821 markers at 60% of the
# router's first pass, at 35 GB, and the stage was stopped. With every signal wire destroyed, the ECO's detailed
# route is the same task as the route stage's, which ended clean on the same block.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "FLOW wires of $destroyed nets destroyed"
report_congestion $build_dir/5_3_eco_congestion.rpt
# The global router writes the report only where it finds overflow.
set overflow 0
if {[file exists $build_dir/5_3_eco_congestion.rpt]} {
  set input [open $build_dir/5_3_eco_congestion.rpt]
  foreach line [split [read $input] "\n"] {
    if {[string match "*bbox*" $line]} { incr overflow }
  }
  close $input
}
puts "FLOW ECO global route: $overflow overflow markers"

# FLOW_ROUTE_THREADS gives the detailed router more threads, as in the route stage.
if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
  set_thread_count $::env(FLOW_ROUTE_THREADS)
}

# A pin without an access point (DRT-1231) can stop the router on nets that were not touched, so the wires
# of the nets it names are destroyed as well and the router runs once more.
set route_command {detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1}
if {[catch $route_command message]} {
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  set stuck [lsort -unique [regexp -all -inline -- {net ([^ ,]+)} $message]]
  foreach {match name} $stuck {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "FLOW DRT-1231: wires of [expr {[llength $stuck] / 2}] more nets destroyed"
  eval $route_command
}
check_antennas -report_file $build_dir/5_3_antenna.rpt
set markers 0
if {[file exists $build_dir/5_3_eco_drc.rpt]} {
  set input [open $build_dir/5_3_eco_drc.rpt]
  foreach line [split [read $input] "\n"] {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $input
}
puts "FLOW ECO detailed route: $markers DRC markers"

# write the repaired block
write_stage 5_3_eco
