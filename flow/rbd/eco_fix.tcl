# rbd fix round on the routed wires

# The routed ECO rounds (eco_routed.tcl) route every net again, so what they repair is timed on routes that then
# move. Run W's one round, with its flavor round, ended with setup -2.8 ps on 7 endpoints at SS, hold -6.3 ps at FF
# on one scan input, 6 register clock pins over 60 ps at TT, 7 pins over the slew limit at SS, and bnd_tvalid
# driven by logic with no output buffer. This round changes only the few cells that such misses need, keeps the
# wires of every other net, and routes only the nets that it changed.
#
# It runs in two sessions. The first (FLOW_FIX_STEP=choose) times the block on its extraction, makes the edits in
# memory and lists them, as the difference between the netlist before and after, in ${to_stage}.edits. The second
# (FLOW_FIX_STEP=apply) makes the listed edits on the database as the stage before wrote it, legalizes the new and
# resized cells, and routes the changed nets: a database written from a session that has extracted its wires broke
# sign-off's drc on run O5 (see vt_routed.tcl).
source flow/lib/common.tcl
source flow/lib/closure.tcl
source flow/rbd/clock_procs.tcl

set from_stage [expr {[info exists ::env(FLOW_FIX_FROM)] ? $::env(FLOW_FIX_FROM) : "5_5_vt"}]
set to_stage [expr {[info exists ::env(FLOW_FIX_TO)] ? $::env(FLOW_FIX_TO) : "5_14_fix"}]
set step [expr {[info exists ::env(FLOW_FIX_STEP)] ? $::env(FLOW_FIX_STEP) : "choose"}]
set edit_file $build_dir/${to_stage}.edits

# define the procedures of another stage's script without running the script
# The repairs here are those of the routed rounds (eco_routed.tcl, vt_routed.tcl); only their proc commands, and
# the top-level set commands of the variables named, are evaluated, so the scripts stay as the earlier stages ran
# them.
proc source_procs {file {variables {}}} {
  set input [open $file]
  set text [read $input]
  close $input
  set command ""
  set count 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]
        || ([regexp {^\s*set\s+(\S+)\s} $command -> name] && [string trimleft $name :] in $variables)} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {$command ne ""} {
    error "FLOW $file ends inside a command"
  }
  return $count
}

# the netlist as names: cells with master and place, signal pins with their nets, ports with theirs, and nets
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  set pins {}
  set ports {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set pins [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [$net getSigType]
  }
  return [list $cells $pins $ports $nets]
}

# write the edits that turn one snapshot into the other, one Tcl list a line
proc write_edits {before after file} {
  lassign $before cells_before pins_before ports_before nets_before
  lassign $after cells_after pins_after ports_after nets_after
  set output [open $file w]
  set counts {net 0 cell 0 master 0 place 0 remove 0 connect 0 port 0 unnet 0}
  dict for {name type} $nets_after {
    if {![dict exists $nets_before $name]} {
      puts $output [list net $name $type]
      dict incr counts net
    }
  }
  dict for {name place} $cells_after {
    if {![dict exists $cells_before $name]} {
      puts $output [list cell $name {*}$place]
      dict incr counts cell
      continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      puts $output [list master $name [lindex $place 0]]
      dict incr counts master
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      puts $output [list place $name {*}[lrange $place 1 end]]
      dict incr counts place
    }
  }
  dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
      puts $output [list remove $name]
      dict incr counts remove
    }
  }
  dict for {key net} $pins_after {
    if {![dict exists $pins_before $key] || [dict get $pins_before $key] ne $net} {
      puts $output [list connect {*}$key $net]
      dict incr counts connect
    }
  }
  dict for {name net} $ports_after {
    if {[dict get $ports_before $name] ne $net} {
      puts $output [list port $name $net]
      dict incr counts port
    }
  }
  dict for {name type} $nets_before {
    if {![dict exists $nets_after $name]} {
      puts $output [list unnet $name]
      dict incr counts unnet
    }
  }
  close $output
  puts "FLOW edits listed in $file: [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]"
}

if {$step eq "apply"} {
  # make the listed edits
  read_stage_corners $from_stage {SS}
  set block [ord::get_db_block]
  set db [ord::get_db]
  source_procs flow/rbd/eco_routed.tcl
  set input [open $edit_file]
  set edits [lmap line [split [read $input] "\n"] {expr {[llength $line] > 0 ? $line : [continue]}}]
  close $input
  set touched {}
  set changed_cells {}
  proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "FLOW the edits name net $name, which the database lacks" }
    return $net
  }
  proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "FLOW the edits name cell $name, which the database lacks" }
    return $inst
  }
  foreach kind {net cell master remove place connect port unnet} {
    foreach edit $edits {
      if {[lindex $edit 0] ne $kind} continue
      switch $kind {
        net {
          lassign $edit - name type
          set net [odb::dbNet_create $block $name]
          $net setSigType $type
        }
        cell {
          lassign $edit - name master_name x y orient
          set master [$db findMaster $master_name]
          if {$master eq "NULL"} { error "FLOW the edits name master $master_name, which the libraries lack" }
          set inst [odb::dbInst_create $block $master $name]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict set changed_cells $name 1
        }
        master {
          lassign $edit - name master_name
          set inst [find_inst $name]
          set old [[$inst getMaster] getName]
          $inst swapMaster [$db findMaster $master_name]
          # a flavor swap keeps the footprint and pin shapes; a new size changes the pins
          if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]} {
            dict set changed_cells $name 1
          }
        }
        remove {
          set inst [find_inst [lindex $edit 1]]
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
          }
          odb::dbInst_destroy $inst
        }
        place {
          lassign $edit - name x y orient
          set inst [find_inst $name]
          $inst setOrient $orient
          $inst setLocation $x $y
          dict set changed_cells $name 1
        }
        connect {
          lassign $edit - name pin net_name
          set iterm [[find_inst $name] findITerm $pin]
          set old [$iterm getNet]
          if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $iterm disconnect
          }
          if {$net_name ne ""} {
            $iterm connect [find_net $net_name]
            dict set touched $net_name 1
          }
        }
        port {
          lassign $edit - name net_name
          set bterm [$block findBTerm $name]
          set old [$bterm getNet]
          if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            $bterm disconnect
          }
          if {$net_name ne ""} {
            $bterm connect [find_net $net_name]
            dict set touched $net_name 1
          }
        }
        unnet {
          set net [find_net [lindex $edit 1]]
          dict unset touched [lindex $edit 1]
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "FLOW [llength $edits] edits made from $edit_file on [dict size $changed_cells] new, resized or moved cells"

  # legalize the new, resized and moved cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before_legal {}
  dict for {name _} $changed_cells {
    dict set before_legal $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_slices
  dict for {name _} $changed_cells {
    set inst [$block findInst $name]
    lassign [dict get $before_legal $name] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "FLOW %s (%s) legalized %.2f um from its chosen place" $name [[$inst getMaster] getName] \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  puts "FLOW [dict size $touched] nets changed by the round"

  # route the changed nets globally, then in detail, over the other nets' wires
  # The global router's incremental pass marks a net when a pin joins it, so one pin of each changed net is
  # joined again once the pass has started. Every other net keeps its wires and its guides.
  set_implementation_limits
  global_route -start_incremental
  dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  set guided 0
  set destroyed 0
  dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      guide_over_pins $net
      incr guided
    }
  }
  puts "FLOW wires of $destroyed changed nets destroyed, $guided given guides over their pins, other wires kept"
  if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
  }
  # A pin without an access point (DRT-1231) can stop the router on nets that were not changed: their wires are
  # destroyed as well and the router runs once more.
  set route_command {detailed_route -output_drc $build_dir/${to_stage}_drc.rpt -verbose 1}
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
  lassign [route_markers $build_dir/${to_stage}_drc.rpt] markers marked
  puts "FLOW fix round detailed route: $markers DRC markers"
  check_antennas -report_file $build_dir/${to_stage}_antenna.rpt
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "FLOW [llength $unrouted] nets left unrouted, among them [lrange $unrouted 0 4]"
  }
  write_stage $to_stage
  exit
}

# read the routed block at every corner that sign-off times, and its extraction
read_stage_corners $from_stage {SS FF TT}
source_procs flow/rbd/eco_routed.tcl
source_procs flow/rbd/vt_routed.tcl {faster slower swaps}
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
report_stage_timing "routed, before the fix round"
report_check_types -max_slew -max_capacitance -violators
set before [netlist_snapshot]
set block [ord::get_db_block]
set db [ord::get_db]

# buffer the output ports that logic drives
# Sign-off wants a buffer or a pad between each port and logic; registers drive the other outputs. On run W
# bnd_tvalid came from AND2x2 _245994_ (output_valid and not reset, in the output unit), since placement buffers
# the input ports only. The buffer sits at the port and drives it on the port's own net.
proc buffer_logic_outputs {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [regexp {^(BUF|SDF|DFF)} [[$driver getMaster] getName]]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "output_buffer_$name"]
    set inner [odb::dbNet_create $block "${name}_logic"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    # at the port, inside the core: the detailed placer moves it to the nearest free site
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "FLOW output $name was driven by [[$driver getMaster] getName] [$driver getName]: output_buffer_$name added"
    incr added
  }
  puts "FLOW $added output ports given a buffer"
}

# buffer the long nets that resizing left over the limit
# repair_extracted_slew resizes a driver, or splits a buffer's loads, and leaves a cell with no larger size as it
# is. On run W the seven pins over the slew limit at SS were the inputs of wire buffers behind two OAI21x1 cells
# (_205998_, _206010_), the largest OAI21 that the kit has, and behind buffers whose wire alone was over the limit:
# place15033 went from BUFx3 to BUFx24 and still left 332.7 ps at wire42503/A. Each net still over the limit gets a
# buffer halfway between its driver and its loads, which takes all of its loads and halves the wire that each
# drives.
proc buffer_long_nets {limit_ps} {
  set block [ord::get_db_block]
  set_max_transition $limit_ps [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]] 1
    }
  }
  set added 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} continue
    set load_iterms {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend load_iterms $iterm
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    if {[llength $load_iterms] == 0} continue
    # the database's names already carry the escapes that a pin pattern needs
    set loads [lmap iterm $load_iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lassign [$output getAvgXY] found x0 y0
    set x [expr {($x0 + $sum_x / [llength $load_iterms]) / 2}]
    set y [expr {($y0 + $sum_y / [llength $load_iterms]) / 2}]
    incr added
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -buffer_name "slew_${::to_stage}_mid_$added" \
      -net_name "slew_${::to_stage}_mid_net_$added"
    # the buffer's name may have a number appended, so it is found as the new driver of the loads
    set buffer [net_driver [[lindex $load_iterms 0] getNet]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "FLOW %s %s drives %d loads over the slew limit: %s added %.1f um from it" [[$inst getMaster] getName] \
      $name [llength $load_iterms] [$buffer getName] [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]]
  }
  puts "FLOW $added long nets given a buffer halfway"
}

# buffer the long wires of failing setup paths
# The setup repair cannot buffer on the extraction (RSZ-0075: no estimate for the new wires), and on run X the one
# path left after the fix round and its flavor round (-1.7 ps at SS, u_decision.queue_match[2][0] to
# u_traceback.column[1]) had 69.4 ps in one wire: OR3x4 _159664_ driving 29.9 fF at 217.9 ps of slew into AO21x2
# _159666_. Each wire on a path under the margin whose delay, from the driver's output to the load pin, is at least
# min_wire_ps gets a buffer for that load alone, halfway between driver and load, which halves the wire on the path
# and takes the load's share of the capacitance off the driver.
proc buffer_failing_wires {margin_ps min_wire_ps} {
  set block [ord::get_db_block]
  set wires {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin_ps] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        lassign $previous out_pin out_arrival
        set wire [expr {$arrival - $out_arrival}]
        set name [get_full_name $pin]
        if {$wire >= $min_wire_ps && (![dict exists $wires $name] || [lindex [dict get $wires $name] 1] < $wire)} {
          dict set wires $name [list [get_full_name $out_pin] $wire]
        }
      }
      set previous [expr {[get_property $pin direction] eq "output" ? [list $pin $arrival] : ""}]
    }
  }
  set added 0
  dict for {name found} $wires {
    lassign $found driver_name wire
    set load [get_pins $name]
    set net [get_nets -of_objects $load]
    if {[get_property $net name] eq "" || [llength [get_ports -quiet -of_objects $net]] > 0} continue
    set load_iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
    set driver_iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $driver_name]]
    if {$load_iterm eq "NULL" || $driver_iterm eq "NULL" || [[$load_iterm getNet] getSigType] eq "CLOCK"} continue
    lassign [$driver_iterm getAvgXY] found x0 y0
    lassign [$load_iterm getAvgXY] found x1 y1
    incr added
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load -buffer_name "setup_${::to_stage}_wire_$added" \
      -net_name "setup_${::to_stage}_wire_net_$added"
    set buffer [net_driver [$load_iterm getNet]]
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "FLOW wire from %s to %s, %.1f ps on a failing path: %s added halfway, %.1f um from the driver" \
      $driver_name $name $wire [$buffer getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2000.0}]]
  }
  puts "FLOW $added wires of failing setup paths given a buffer"
}

set ::split_buffers 0
set ::slew_twins 0
buffer_logic_outputs
repair_clock_slew 56.0 30
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing "after the port and clock repairs"
repair_extracted_slew 288.0
buffer_long_nets 288.0
report_stage_timing "after the slew repairs"

# repair setup on the extracted wires, by size first
# Run W's worst path (u_decision.queue_match[2][0] to u_traceback.column[1], -2.8 ps at SS) already had SLVT on
# every cell that the flavor round could swap, and 68.5 ps of it was one wire: OR3x4 _159664_ driving 29.2 fF to
# AO21x2 _159666_ at 215 ps of slew. Sizing acts on such a path; the new nets that buffering would give have no
# parasitics until routed, so the repair reads them low, and the flavor round after this one times them as routed.
# Pin swaps and buffering are left out unless FLOW_FIX_SIZING_ONLY is 0. On run X, with them, the repair read
# +6.4 ps on its estimate (one cell resized, 7 pin swaps), the nets on the swapped pins were routed again, and the
# flavor round after the round started at -13.2 ps and ended at -1.7 ps, which sign-off read too. Without them
# (trial run Y, on the same block), the repair resized 51 cells (17 larger, 34 to a faster flavor) and read
# +0.9 ps, and the flavor round after the routed round read setup +0.6 ps and hold +0.6 ps. In a trial of a
# second fix round on run X's fixed block, a pin swap crashed in the global router's callback (addDirtyNet),
# and with pin swaps off a rebuffer crashed in makeBufferedNetGroute.
set setup_margin [expr {[info exists ::env(FLOW_FIX_SETUP_MARGIN)] ? $::env(FLOW_FIX_SETUP_MARGIN) : 5}]
set setup_options {}
if {![info exists ::env(FLOW_FIX_SIZING_ONLY)] || $::env(FLOW_FIX_SIZING_ONLY)} {
  set setup_options {-skip_pin_swap -skip_buffering}
}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning {*}$setup_options -max_passes 100
report_stage_timing "after setup repair"
# FLOW_FIX_WIRE_PS (off unless set) gives a buffer to each wire of at least that many ps on a path under the margin.
# In its one trial, on run W's block, it found no such wire after the setup repair, where run W's worst path had a
# 69.4 ps wire, so its reading of the path points (arrival taken as ps) is in doubt and has not been checked.
if {[info exists ::env(FLOW_FIX_WIRE_PS)] && $::env(FLOW_FIX_WIRE_PS) > 0} {
  buffer_failing_wires $setup_margin $::env(FLOW_FIX_WIRE_PS)
  report_stage_timing "after buffering the long wires of failing paths"
}

# repair hold in function and in scan shift, with the delay cells freed, at a small margin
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

# repair what setup is left by flavor, which moves no cell and changes no wire
speed_setup_paths 5 15 12
report_stage_timing "after the setup swaps"
report_check_types -max_slew -max_capacitance -violators
report_vt_mix
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_stage_timing "in scan shift"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

write_edits $before [netlist_snapshot] $edit_file
