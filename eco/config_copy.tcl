# rbd ECO: configuration copy at a map start

# This session lists the ECO's edits in ${to_stage}.edits, and eco_fix.tcl (FLOW_FIX_STEP=apply) makes them on the
# frozen block's database, legalizes the new and changed cells and routes the nets that changed. The logic is the
# change of eco/config_copy.patch: ready_q takes no map's first beat in the cycle in which core_config is loaded.
# The timing edits rebalance the decision unit's read loop by flavor.
source flow/lib/common.tcl
source flow/lib/closure.tcl
source flow/rbd/clock_procs.tcl

set from_stage [expr {[info exists ::env(FLOW_FIX_FROM)] ? $::env(FLOW_FIX_FROM) : "5_15_vt"}]
set to_stage [expr {[info exists ::env(FLOW_FIX_TO)] ? $::env(FLOW_FIX_TO) : "5_16_eco"}]
set edit_file $build_dir/${to_stage}.edits

# define the procedures of the fix round and of the flavor round without running their scripts
proc load_procs {file {variables {}}} {
  set input [open $file]
  set text [read $input]
  close $input
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]
        || ([regexp {^\s*set\s+(\S+)\s} $command -> name] && [string trimleft $name :] in $variables)} {
      uplevel #0 $command
    }
    set command ""
  }
}
load_procs flow/rbd/eco_fix.tcl
load_procs flow/rbd/eco_routed.tcl
load_procs flow/rbd/vt_routed.tcl {faster slower swaps}

# read the routed block at every corner that sign-off times, and its extraction
read_stage_corners $from_stage {SS FF TT}
release_port_buffers
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_cell_limits
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${to_stage}_start.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build_dir/${to_stage}_start.spef
}
report_parasitic_annotation
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing "frozen block, before the ECO"
set before [netlist_snapshot]
set block [ord::get_db_block]
set db [ord::get_db]

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "FLOW the frozen block has no cell $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "FLOW [$inst getName]/$pin is not connected" }
  return $net
}

proc add_cell {name master near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# the net behind an input port's buffer
proc buffered_input {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "FLOW $port does not drive a single input buffer"
  }
  return [pin_net $buffer Y]
}

# gate ready_q's next state with the configuration copy
# next = D and not (copy and map_first and not handshake), with map_first = not open_q and handshake =
# disp_tvalid and ready_q. The registers give QN, so the gate reads open_q's and ready_q's QN, and disp_tvalid
# after its input buffer.
set ready [find_cell u_disp_in.ready_q]
set old_next [pin_net $ready D]
set copy [pin_net [find_cell u_cdc.u_config_gate.u_cell] ENA]
set open_n [pin_net [find_cell u_disp_in.open_q] QN]
set ready_n [pin_net $ready QN]
set valid [buffered_input disp_tvalid]
puts "FLOW ready_q next state [$old_next getName], copy [$copy getName], open_q QN [$open_n getName],\
 ready_q QN [$ready_n getName], disp_tvalid [$valid getName]"

set valid_n [odb::dbNet_create $block eco_copy_valid_n]
set hold_n [odb::dbNet_create $block eco_copy_hold_n]
set new_next [odb::dbNet_create $block eco_copy_ready_next]
set inverter [add_cell eco_copy_valid_inv INVx1_ASAP7_75t_SL $ready]
[$inverter findITerm A] connect $valid
[$inverter findITerm Y] connect $valid_n
set hold [add_cell eco_copy_hold OAI211xp5_ASAP7_75t_SL $ready]
[$hold findITerm A1] connect $ready_n
[$hold findITerm A2] connect $valid_n
[$hold findITerm B] connect $copy
[$hold findITerm C] connect $open_n
[$hold findITerm Y] connect $hold_n
set gate [add_cell eco_copy_ready_and AND2x2_ASAP7_75t_SL $ready]
[$gate findITerm A] connect $old_next
[$gate findITerm B] connect $hold_n
[$gate findITerm Y] connect $new_next
[$ready findITerm D] disconnect
[$ready findITerm D] connect $new_next
report_stage_timing "after the configuration copy gate"
report_checks -path_delay max -through [get_pins eco_copy_ready_and/Y] -format full_clock_expanded -digits 1

# delay the decision unit's read clock by flavor
# Run Z's worst setup paths ran from the four decision SRAMs to u_decision.line_match and queue_match (-14.1 ps at
# SS), while the paths that close the read loop, from those registers to the SRAM addresses, had 14.8 ps.
# The SRAM clocks hang on a 15-load register leaf 90 um away, and a larger SRAM clock buffer loads that leaf and
# delays the other SRAMs. The read clock's gate and its two buffer levels go to RVT instead, about 25 ps at SS, and
# the flavor swaps below speed up the address paths that then fail. Flavors share footprint and pins, so no wire
# changes.
set read_clock_cells [list [find_cell u_decision.u_read_gate.u_cell]]
foreach inst [$block getInsts] {
  if {[string match {clkbuf_*_u_decision.read_clock} [$inst getName]]} { lappend read_clock_cells $inst }
}
foreach inst $read_clock_cells {
  set master [regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_R}]
  $inst swapMaster [$db findMaster $master]
  puts "FLOW [$inst getName] to $master"
}
report_stage_timing "after the read clock delay"

# least slack of a cell's pins, in ps
proc least_pin_slack {cell min_max} {
  set least 1e6
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} { set least [expr {min($least, $slack)}] }
  }
  return $least
}

# speed up the cells of failing setup paths by flavor where hold allows
# The flavor round (vt_routed.tcl) passes its margin to find_timing_paths in seconds and reads the pin slack of
# its guard as seconds, where the timer takes and gives ps, so it swaps only on failing paths and passes every
# cell whose pins have no negative slack. Here both are in ps.
proc speed_failing_paths {margin_ps hold_guard_ps rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [path_pins max $margin_ps 100000]
    set choices {}
    foreach pin $pins {
      set inst [pin_inst $pin]
      if {$inst eq "NULL" || [dict exists $choices [$inst getName]]} continue
      set master [next_flavor $inst faster]
      if {$master eq "NULL"} continue
      dict set choices [$inst getName] [list $master [get_cells -of_objects $pin]]
    }
    set swapped 0
    dict for {name choice} $choices {
      lassign $choice master cell
      if {[least_pin_slack $cell min] < $hold_guard_ps} continue
      [[ord::get_db_block] findInst $name] swapMaster $master
      incr swapped
    }
    puts [format "FLOW setup round %d: %d cells to a faster flavor, setup WNS %.1f ps, hold WNS %.1f ps" $round $swapped \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$swapped == 0} break
  }
}
speed_failing_paths 5 15 6
report_stage_timing "after the setup swaps"

# repair setup by size, then hold, as the fix round does
set setup_margin [expr {[info exists ::env(FLOW_FIX_SETUP_MARGIN)] ? $::env(FLOW_FIX_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -skip_pin_swap \
  -skip_buffering -max_passes 100
report_stage_timing "after setup repair"
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
time_port_hold
isolate_scan_inputs scan_hold_${to_stage}
set hold_margin [expr {[info exists ::env(FLOW_FIX_HOLD_MARGIN)] ? $::env(FLOW_FIX_HOLD_MARGIN) : 8}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $delay_cells
report_stage_timing "after hold repair"
report_check_types -max_slew -max_capacitance -violators
report_vt_mix
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_stage_timing "in scan shift"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

write_edits $before [netlist_snapshot] $edit_file
