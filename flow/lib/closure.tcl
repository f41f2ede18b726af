# flow library: timing closure and routing

# open a stage database with the cell libraries of each corner given
# The SRAMs have a typical view only, so every corner reads the same one.
proc read_stage_corners {name corners} {
  global platform_dir vt_flavors vt_names macro_masters build_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavor $vt_flavors {
      set vt [dict get $vt_names $flavor]
      # The kit's later RVT fast-corner issue duplicates a library of the first release, which is the one read.
      set libs [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]
      foreach lib [lsort [lsearch -all -inline -not $libs *_250407.*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
  read_db $build_dir/$name.odb
}

# print worst slack, total negative slack and violator counts
proc report_stage_timing {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  puts [format "FLOW %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $stage $setup $setup_tns $hold $hold_tns]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# count cells by threshold voltage, leaving out macros, taps and fill
proc report_vt_mix {} {
  global vt_names
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} continue
    dict incr counts $flavor
    incr total
  }
  dict for {flavor count} $counts {
    puts [format "FLOW %s cells: %d of %d (%.1f%%)" [dict get $vt_names $flavor] $count $total [expr {100.0 * $count / $total}]]
  }
  if {[dict exists $counts SL] && [dict get $counts SL] > 0.28 * $total} {
    puts "FLOW SLVT share over 28%"
  }
}

# stop if a slice register has left its assigned site
proc check_slices {} {
  global build_dir slice_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [open $build_dir/$slice_file]
  set moved 0
  set count 0
  while {[gets $input line] >= 0} {
    lassign [split $line "\t"] name lane x y orient
    set inst [$block findInst $name]
    incr count
    if {$inst eq "NULL"} {
      puts "FLOW slice register $name is gone"
      incr moved
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getPlacementStatus] ne "FIRM"} {
      if {$moved < 10} {
        puts "FLOW slice register $name moved or unfixed"
      }
      incr moved
    }
  }
  close $input
  if {$moved > 0} {
    error "FLOW $moved of $count slice registers left their sites"
  }
  puts "FLOW $count slice registers fixed at their sites"
}

# give each scan input that misses hold a delay cell of its own
# Hold repair judges the setup margin at a net's driver. A scan input shares its driver with functional loads
# whose setup is tight, so on run E's tree repair stopped with 1,503 scan inputs missing hold by up to 105 ps.
# Behind a cell of its own, the scan input's net takes as many delay cells as its hold needs.
proc isolate_scan_inputs {prefix} {
  set count 0
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= 0.0} continue
    incr count
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin -buffer_name ${prefix}_$count \
      -net_name ${prefix}_net_$count
  }
  puts "FLOW $count scan inputs given a delay cell of their own"
}

# time hold from the scan and reset inputs as scan shift does
# The functional SDC leaves the scan inputs unclocked and takes hold off the reset inputs, so the flow's hold
# repair never saw them; sign-off's shift mode clocks them at the trees' mean arrival with no minimum delay, and
# on run E's routed block scan_in[0] missed hold there by 96.0 ps and core_rst_n missed removal by 133.2 ps.
# The flow times both in every mode, which asks no more of function than shift mode does.
proc time_port_hold {} {
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -hold -from [get_ports {core_rst_n fabric_rst_n}]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
  puts "FLOW hold timed from scan_in, core_rst_n and fabric_rst_n"
}

# swap the logic on failing setup paths to SLVT
# repair_timing swaps threshold voltage one cell at a time on the worst path and runs out of passes long before
# the failing paths of this block are done: on run F's global route it swapped 218 cells and left 1,116
# endpoints failing (-53.4 ns in all) at an SLVT share of 0.8%, against the 28% the limits allow. Every
# combinational cell on a failing path is swapped here, in rounds, which on run F's global route left 12
# endpoints failing (-1.6 ns), all from disp_tvalid. The flavors share their footprint and pin shapes, so no cell
# moves and no wire changes. Registers, clock gates, delay cells, ties and cells kept from repair stay as they are.
proc swap_failing_paths_to_slvt {rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set seen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavor]} continue
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TIE|HB)} $base]} continue
        set fast [$db findMaster ${base}_ASAP7_75t_SL]
        if {$fast eq "NULL"} continue
        $inst swapMaster $fast
        incr swapped
      }
    }
    incr total $swapped
    puts [format "FLOW SLVT round %d: %d cells swapped, setup WNS %.1f ps TNS %.1f ps" $round $swapped \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    if {$swapped == 0} break
  }
  puts "FLOW $total cells swapped to SLVT"
  report_vt_mix
}

# hand the input port buffers back to the repairs
# Placement marks them dont_touch so that its setup repair keeps them, but hold repair then fails on a port
# net whose only load is such a buffer (RSZ-3009 at disp_tdata[242] after run H's tree). From the tree on they
# are free, and every setup repair runs with -skip_buffer_removal, so no buffer is taken out.
proc release_port_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr count
      }
    }
  }
  puts "FLOW $count input port buffers released to the repairs"
}

# note every connected input pin of the block's cells, with its net
# The tree builder of run K left the clock pin of u_dp.g_lane[4].u_stage_gate_10 unconnected (it had been on
# core_clk with 458 other clock gates), and 69 registers behind that gate went unclocked into the routed block and
# its netlist. Nothing in the stage reported it.
proc note_input_nets {} {
  set notes {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict set notes [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
    }
  }
  return $notes
}

# reconnect input pins that a step left unconnected, and stop on any left over
# A lost pin joins the net that now drives the nearest pin of the same cell type that shared its net before the
# step (for a clock gate, the cluster net of its nearest neighbouring gate), else of any type.
proc reconnect_lost_inputs {notes step} {
  set block [ord::get_db_block]
  set lost {}
  set by_net {}
  dict for {key net_name} $notes {
    lassign $key inst_name pin_name
    dict lappend by_net $net_name $key
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend lost $key
    }
  }
  set fixed 0
  foreach key $lost {
    lassign $key inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set best ""
    set best_rank {}
    foreach other [dict get $by_net [dict get $notes $key]] {
      if {$other eq $key} continue
      lassign $other other_name other_pin
      set other_inst [$block findInst $other_name]
      if {$other_inst eq "NULL"} continue
      set other_net [[$other_inst findITerm $other_pin] getNet]
      if {$other_net eq "NULL"} continue
      lassign [$other_inst getLocation] ox oy
      set rank [list [expr {[[$other_inst getMaster] getName] eq $master ? 0 : 1}] [expr {abs($ox - $x) + abs($oy - $y)}]]
      if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $other_net
        set best_rank $rank
      }
    }
    if {$best eq ""} {
      error "FLOW $step left $inst_name/$pin_name unconnected, and no pin that shared its net is connected"
    }
    $iterm connect $best
    incr fixed
    puts [format "FLOW %s left %s/%s unconnected: joined to %s, %.1f um from its nearest former neighbour" \
      $step $inst_name $pin_name [$best getName] [expr {[lindex $best_rank 1] / 1000.0}]]
  }
  puts "FLOW $fixed input pins reconnected after $step"
  return $fixed
}
