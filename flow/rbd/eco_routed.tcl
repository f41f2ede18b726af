# rbd ECO on the routed wires

# An earlier first round (eco.tcl, removed) repaired on an estimate and then routed every net again, the clock
# nets included, so its repairs were timed on routes that no longer stood. On run N that round ended at -54.1 ps
# of hold at SS (the clock of u_ground arrived 35 ps later than on the wires it was repaired on) and 104 slew
# misses on new wires. This round times the block as routed, repairs clock slew, port skew, slew, setup and
# hold there, routes the changed nets globally, and routes the block in detail from the guides, so that the
# other nets, the clock trees among them, follow the routes that were timed.
source flow/lib/common.tcl
source flow/lib/closure.tcl
source flow/rbd/clock_procs.tcl

# read the routed block at every corner that sign-off times
# FLOW_ECO_FROM and FLOW_ECO_TO name other stages, for a further round on this round's result.
set from_stage [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "5_2_route"}]
set to_stage [expr {[info exists ::env(FLOW_ECO_TO)] ? $::env(FLOW_ECO_TO) : "5_4_eco"}]
read_stage_corners $from_stage {SS FF TT}
release_port_buffers
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
# The routing layers are set only after the repairs, as in the first round: with them set, a resize on the
# routed block crashed in the global router's callback (run K).
set_cell_limits

# extract the routed wires and read them at each corner
# A placement estimate under the extraction, for the nets that the repairs change, stopped the first repair with
# EST-0104 (inconsistent parasitics state), so new nets stay unestimated.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${to_stage}_start.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build_dir/${to_stage}_start.spef
}
report_parasitic_annotation

# read the SDC again on the extracted wires
# The port budgets count from the registers' mean clock arrival when the SDC is read. Read before the
# extraction, they came 20 ps short of sign-off's on run N (setup -26.5 ps against -48.0).
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing "routed, before the round"

# note the nets and cells before the repairs
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set block [ord::get_db_block]
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
# Fixed cells count too: the 8,727 slice registers are fixed, and counted as new their nets, clock leaves
# among them, would be routed again.
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

# the worst register clock-pin slew of each clock net, in ps, over the corners read
proc clock_net_slews {} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} continue
      set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max])}]
    }
    if {$worst > 0.0} {
      dict set slews [$net getName] $worst
    }
  }
  return $slews
}

# speed up the slow clock leaves
# Sign-off allows 60 ps of clock slew at TT. On run N four register pins were over it on routed wires
# (71.8 ps at u_disp_in.tag_q[1], three of u_decision.g_line[0] at 60.1 to 60.3 ps) after every leaf had been
# under 57.3 ps on the tree stage's estimate. A buffer-driven leaf over the threshold gets the next larger
# clock buffer; one already driven by the largest is split into clusters with buffers of their own. On run O
# the upsized driver of the level-4 net that also clocks u_disp_in.tag_q[1] left that pin at 74.0 ps.
proc repair_clock_slew {threshold_ps span_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set resized 0
  set split 0
  dict for {name worst} [clock_net_slews] {
    if {$worst <= $threshold_ps} continue
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    set index [lsearch $sizes $master]
    # A register hung on a trunk net, beside the buffers that it drives, gets a buffer of its own instead.
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_register_clock $iterm]} { set trunk 1 }
    }
    if {!$trunk && $index >= 0 && $index < [llength $sizes] - 1} {
      set larger [lindex $sizes [expr {$index + 1}]]
      $driver swapMaster [$db findMaster $larger]
      puts [format "FLOW clock net %s at %.1f ps: %s from %s to %s" $name $worst [$driver getName] $master $larger]
      incr resized
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set clusters [split_clusters $sinks $span_um]
    if {[llength $clusters] == 1 && [llength $sinks] > 1} {
      set singles [split_clusters $sinks 0]
      set half [expr {[llength $singles] / 2}]
      set clusters [list [concat {*}[lrange $singles 0 [expr {$half - 1}]]] [concat {*}[lrange $singles $half end]]]
    }
    foreach cluster $clusters {
      set index [incr ::split_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "clkbuf_${::to_stage}_split_$index"]
      set leaf [odb::dbNet_create $block "clknet_${::to_stage}_split_$index"]
      $leaf setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $leaf
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "FLOW clock net %s at %.1f ps, driven by %s: split into %d clusters" $name $worst $master [llength $clusters]]
    incr split
  }
  puts "FLOW clock slew over $threshold_ps ps: $resized drivers resized, $split nets split"
}

# delay the earliest port registers
# Sign-off holds each port register's clock arrival within 50 ps of their mean at every corner. On run N at SS
# twelve registers of u_bnd_out came 61 ps early (u_bnd_out.count[3] at 549.1 ps against a mean of 610.0)
# once the first round had routed the clock nets again. The early registers of a leaf get a buffer of their
# own, fed from that leaf, which delays them and nothing else.
proc delay_early_port_registers {early_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set registers [port_registers]
  set arrivals {}
  foreach name $registers {
    dict set arrivals $name [get_property [get_pins "$name/CLK"] arrival_max_rise]
  }
  set average [average_of [dict values $arrivals]]
  set leaves {}
  dict for {name arrival} $arrivals {
    if {$arrival < $average - $early_ps} {
      dict lappend leaves [[[[$block findInst $name] findITerm CLK] getNet] getName] $name
    }
  }
  set added 0
  dict for {leaf names} $leaves {
    set net [$block findNet $leaf]
    set buffer [odb::dbInst_create $block $master "clkbuf_${::to_stage}_port_[incr added]"]
    set delayed [odb::dbNet_create $block "clknet_${::to_stage}_port_$added"]
    $delayed setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
    $buffer setPlacementStatus PLACED
    puts [format "FLOW %d port registers on %s more than %.0f ps before the mean of %.1f ps at SS: clkbuf_%s_port_%d added" \
      [llength $names] $leaf $early_ps $average $::to_stage $added]
  }
  puts "FLOW [llength $registers] port registers, mean clock arrival [format %.1f $average] ps at SS: $added delay buffers added"
}

# delay the clock of registers that capture failing setup paths
# On run O6 sign-off found 138 endpoints failing setup at SS, and all but three were captured early: 101 from
# disp_tvalid into u_disp_in, whose gated clocks reached the capture registers about 100 ps before the port
# budget's reference register (late against early derate), and 34 from the u_decision SRAM reads, captured
# about 150 ps after the SRAM's clock pin. A failing register whose own outgoing paths and hold have slack can
# take its clock later. The failing registers of each leaf get a buffer of their own, fed from that leaf, if the
# delay that the buffer adds stays margin_ps under the least of their outgoing setup slack, their hold slack at
# D over the corners read, and, for a port register, the 50 ps that sign-off allows after the registers' mean
# clock arrival. The new clock net has no parasitics until it is routed, so the delay read here is low by that
# net's wire, which the margin covers.
proc delay_failing_captures {threshold_ps margin_ps min_gain_ps} {
  global skew_limits
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  # read the failing endpoints before any other timing query, which would invalidate the paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold_ps] {
    lappend endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  # hold slack at each failing D pin from any start but the register itself, whose own loop keeps its slack
  # A path from the register names its output pin (QN) as the start, so the register is matched by its cell.
  # Compared with CLK until commit 1c1010e, the own loop was never left out.
  set d_pins {}
  foreach {pin_name slack} $endpoints {
    if {[regexp {/D$} $pin_name]} { lappend d_pins [get_pins [string map {[ \\[ ] \\]} $pin_name]] }
  }
  set hold_paths {}
  if {[llength $d_pins] > 0} {
    foreach path [find_timing_paths -path_delay min -to $d_pins -group_path_count 1000000 -endpoint_path_count 20] {
      lappend hold_paths [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [get_property $path slack]
    }
  }
  set holds {}
  foreach {end start slack} $hold_paths {
    set register [regsub {/D$} $end {}]
    if {[regsub {/[^/]+$} $start {}] eq $register} continue
    if {![dict exists $holds $register] || $slack < [dict get $holds $register]} {
      dict set holds $register $slack
    }
  }
  set ports {}
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set port_arrivals {}
  foreach name [dict keys $ports] {
    lappend port_arrivals [get_property [get_pins "$name/CLK"] arrival_max_rise]
  }
  set port_mean [average_of $port_arrivals]
  # the failing registers of each leaf and the delay that each can take
  set leaves {}
  set limits {}
  set skipped 0
  foreach {pin_name slack} $endpoints {
    if {![regexp {^(.*)/(D|SI)$} $pin_name -> sta_name]} continue
    set name [string map {[ \\[ ] \\]} $sta_name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $limits $name]} continue
    set allowed 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set out [get_property $pin slack_max]
      if {[string is double -strict $out]} { set allowed [expr {min($allowed, $out)}] }
    }
    if {[dict exists $holds $sta_name]} { set allowed [expr {min($allowed, [dict get $holds $sta_name])}] }
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {[dict exists $ports $name]} {
      set allowed [expr {min($allowed, $port_mean + 50.0 - $arrival)}]
    }
    set allowed [expr {$allowed - $margin_ps}]
    dict set limits $name $allowed
    dict set skew_limits $sta_name [format "%.1f" $allowed]
    if {$allowed < $min_gain_ps} {
      incr skipped
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $name $allowed $arrival]
  }
  set added 0
  set undone 0
  set moved 0
  dict for {leaf members} $leaves {
    set net [$block findNet $leaf]
    set allowed [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    set index [incr ::skew_buffers]
    set buffer [odb::dbInst_create $block $master "clkbuf_${::to_stage}_skew_$index"]
    set delayed [odb::dbNet_create $block "clknet_${::to_stage}_skew_$index"]
    $delayed setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [[$block findInst [lindex $member 0]] findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set gain 1e9
    foreach member $members {
      lassign $member name limit arrival
      set now [get_property [get_pins "$name/CLK"] arrival_max_rise]
      set gain [expr {min($gain, $now - $arrival)}]
    }
    set most [tcl::mathfunc::max {*}[lmap member $members {
      expr {[get_property [get_pins "[lindex $member 0]/CLK"] arrival_max_rise] - [lindex $member 2]}
    }]]
    if {$most > $allowed} {
      foreach member $members {
        set iterm [[$block findInst [lindex $member 0]] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed
      incr undone
      puts [format "FLOW %d failing registers on %s: %.1f ps of delay over the %.1f ps they allow, undone" \
        [llength $members] $leaf $most $allowed]
      continue
    }
    incr added
    incr moved [llength $members]
    puts [format "FLOW %d failing registers on %s delayed by %.1f to %.1f ps (at most %.1f allowed): clkbuf_%s_skew_%d" \
      [llength $members] $leaf $gain $most $allowed $::to_stage $index]
  }
  puts [format "FLOW %d failing registers, %d allowing under %.0f ps: %d delayed behind %d buffers, %d leaves undone" \
    [dict size $limits] $skipped $min_gain_ps $moved $added $undone]
}

# give the failing capture registers hold slack from their other starts, so that their clock can come later
# On run S's routed database the registers of u_disp_in's contexts that disp_tvalid failed by up to 17.1 ps had
# over 400 ps of outgoing setup slack, but only 13 to 18 ps of hold slack from the configuration registers
# (u_cdc.core_config), under the 40 ps that a clock buffer of their own asks of delay_failing_captures. A delay
# cell in front of the gate input that such a hold path takes into the register's input cone, where the failing
# setup path does not pass, delays only the other start. It is kept where that input keeps its setup slack.
# Tried on run S's routed database (estimate, new nets unrouted): 68 delay cells, and delay_failing_captures then
# gave 53 of 59 failing registers a later clock, setup -17.1 to -5.6 ps (TNS -307.9 to -46.2 ps).
proc pad_capture_hold {threshold_ps min_outgoing_ps hold_target_ps setup_margin_ps rounds} {
  set block [ord::get_db_block]
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set delay_cells [get_lib_cells [lmap cell $cells {string cat */ $cell}]]
  unset_dont_use $delay_cells
  # the failing registers, and the pins of each one's worst setup path
  set setup_pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold_ps] {
    set end [get_full_name [get_property $path endpoint]]
    if {![regexp {^(.*)/D$} $end -> register]} continue
    set pins {}
    foreach point [get_property $path points] {
      dict set pins [get_full_name [get_property $point pin]] 1
    }
    dict set setup_pins $register $pins
  }
  set registers {}
  dict for {register pins} $setup_pins {
    set outgoing 1e9
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} { set outgoing [expr {min($outgoing, $slack)}] }
    }
    if {$outgoing >= $min_outgoing_ps} { lappend registers $register }
  }
  puts "FLOW [dict size $setup_pins] failing registers, [llength $registers] with $min_outgoing_ps ps of outgoing setup slack"
  set added 0
  set short 0
  for {set round 1} {$round <= $rounds && [llength $registers] > 0} {incr round} {
    set d_pins [lmap register $registers {get_pins "$register/D"}]
    # the input that each short hold path takes apart from the failing setup path
    set loads {}
    set short 0
    foreach path [find_timing_paths -path_delay min -to $d_pins -group_path_count 1000000 -endpoint_path_count 20 \
        -slack_max $hold_target_ps] {
      set end [get_full_name [get_property $path endpoint]]
      set register [regsub {/D$} $end {}]
      set start [get_full_name [get_property $path startpoint]]
      if {[regsub {/[^/]+$} $start {}] eq $register} continue
      incr short
      set pins [dict get $setup_pins $register]
      set chosen ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "input" && ![dict exists $pins $name] && ![regexp {/(D|CLK)$} $name]} {
          set chosen $name
        }
      }
      if {$chosen ne ""} {
        set need [expr {$hold_target_ps - [get_property $path slack]}]
        if {![dict exists $loads $chosen] || $need > [dict get $loads $chosen]} { dict set loads $chosen $need }
      }
    }
    set inserted 0
    dict for {name need} $loads {
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $setup_margin_ps} continue
      set cell [expr {$need > 30.0 ? [lindex $cells 2] : ($need > 15.0 ? [lindex $cells 1] : [lindex $cells 0])}]
      incr added
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pad_${::to_stage}_$added \
        -net_name hold_pad_${::to_stage}_net_$added
    }
    puts "FLOW hold padding round $round: $short hold paths under $hold_target_ps ps from other starts, $inserted delay cells"
    if {$inserted == 0} break
  }
  set_dont_use $delay_cells
  puts "FLOW $added delay cells pad the hold of failing capture registers"
}

# take the clock of an SRAM earlier when its reads fail and its inputs have slack
# The SRAM clock pins hang on the register tree, each behind a buffer of its own. On run O6 the reads of
# u_decision.g_macro[3] failed setup by 25.1 ps at SS (its clock pin reached at 740.7 ps, behind 87.6 ps of
# clkbuf_sram_4, and the capture registers at 593.7 ps), while its inputs had 54 ps of setup slack and 91 ps of
# hold slack. A larger buffer moves no pin, so the routed parasitics still apply, and it is kept only while every
# input of the SRAM keeps margin_ps of setup slack.
proc advance_macro_clocks {margin_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set changed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} continue
    set name [$inst getName]
    set reads {}
    set inputs {}
    foreach pin [get_pins "$name/*"] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "clk"} continue
      if {[get_property $pin direction] eq "output"} {
        lappend reads $pin
      } else {
        lappend inputs $pin
      }
    }
    set start [list [worst_pin_slack $reads] [worst_pin_slack $inputs] [[$driver getMaster] getName]]
    set best $start
    set index [lsearch $sizes [lindex $start 2]]
    if {$index < 0 || [lindex $start 0] >= 0.0} continue
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      $driver swapMaster [$db findMaster $size]
      set read [worst_pin_slack $reads]
      set input [worst_pin_slack $inputs]
      if {$input >= $margin_ps && $read > [lindex $best 0]} {
        set best [list $read $input $size]
      }
      if {$read >= 0.0 || $input < $margin_ps} break
    }
    $driver swapMaster [$db findMaster [lindex $best 2]]
    if {[lindex $best 2] ne [lindex $start 2]} { incr changed }
    puts [format "FLOW %s clocked by %s: %s to %s, read slack %.1f to %.1f ps, input slack %.1f to %.1f ps" \
      $name [$driver getName] [lindex $start 2] [lindex $best 2] [lindex $start 0] [lindex $best 0] \
      [lindex $start 1] [lindex $best 1]]
  }
  puts "FLOW $changed SRAM clock buffers resized"
}

proc worst_pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# repair the slew misses that the extraction shows
# repair_design in this round has no estimate for routed nets (EST-0027, wire-load models), so on run R it left
# all 30 slew misses of the extraction, 396.1 ps at worst against 320 ps. Here the driver of each net with a pin
# over the limit less the margin goes to a larger size of its own cell, and a buffer already at the largest
# size, or still over after it, gets a twin that takes the half of the loads on one side.
proc repair_extracted_slew {limit_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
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
  set sizes {1 1p5 2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  set resized 0
  set split 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master_name -> base size flavor]} continue
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL|TIE|HB)} $base]} continue
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] 0]
    set net [get_nets -of_objects $output]
    set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_property $pin slew_max}]]
    # two sizes up where the cell has them, and on while the slew stays over the limit
    set index [lsearch $sizes $size]
    set larger ""
    set steps 0
    set now $worst
    foreach candidate [lrange $sizes [expr {$index + 1}] end] {
      set found [$db findMaster ${base}x${candidate}_ASAP7_75t_$flavor]
      if {$found eq "NULL"} continue
      set larger $found
      $inst swapMaster $larger
      set now [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_property $pin slew_max}]]
      if {[incr steps] >= 2 && $now <= $limit_ps} break
    }
    if {$larger ne ""} {
      incr resized
      puts [format "FLOW %s %s to %s: slew %.1f to %.1f ps" $name $master_name [$larger getName] $worst $now]
      set worst $now
    }
    if {$worst <= $limit_ps || $base ne "BUF"} continue
    # split the loads of a buffer in two by place
    set net_db [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net_db getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 4} continue
    set singles [split_clusters $sinks 0]
    set sorted [lsort -integer -index 1 [concat {*}$singles]]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set index [incr ::slew_twins]
    set twin [odb::dbInst_create $block [$inst getMaster] "slew_${::to_stage}_$index"]
    set twin_net [odb::dbNet_create $block "slew_${::to_stage}_net_$index"]
    set sum_x 0
    set sum_y 0
    foreach sink $half {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    $twin setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $twin setPlacementStatus PLACED
    incr split
    puts [format "FLOW %s: %d of %d loads moved to slew_%s_%d" $name [llength $half] [llength $sinks] $::to_stage $index]
  }
  puts "FLOW [dict size $drivers] drivers of pins over $limit_ps ps: $resized resized, $split split"
}

# remove the buffers that only add delay on failing setup paths
# Earlier setup repairs left runs of single-load buffers on the disp_tvalid tree. On run N the worst path
# held four BUFx6f in a row (rebuffer23872 to rebuffer23796), each under 2.4 fF of load and 16 ps of delay,
# and the repairs here cannot rebuffer (RSZ-0075), having no estimate for new wires. A buffer goes when its
# driver is a buffer, each of its nets has one load, and both nets together span under span_um.
proc remove_delay_buffers {paths span_um} {
  set block [ord::get_db_block]
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![string match BUF* [get_property $cell ref_name]] || [regexp {^(hold|input|output|clkbuf)} $name]} continue
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL" || [dict exists $names [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$output getITerms]] != 2
          || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} continue
      set driver [net_driver $input]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set load ""
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} { set load $iterm }
      }
      lassign [[$driver findITerm Y] getAvgXY] found x1 y1
      lassign [[$inst findITerm A] getAvgXY] found x2 y2
      lassign [$load getAvgXY] found x3 y3
      if {abs($x2 - $x1) + abs($y2 - $y1) + abs($x3 - $x2) + abs($y3 - $y2) < $span_um * 1000} {
        dict set names [$inst getName] $name
      }
    }
  }
  set removed [dict values $names]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "FLOW [llength $removed] delay buffers removed from failing setup paths"
}

# check whether the block already meets the round's aims, as read on its extraction
# Each round routes every net again (34 minutes on 10 threads for run T's) and moves the routes that were timed,
# so a round whose start already meets every aim that it repairs for changes nothing: setup with
# FLOW_ECO_DONE_SETUP_PS of margin (the flow's extraction read run T within 0.1 ps of sign-off), hold at every
# corner read, no pin over the slew or capacitance limits, every register clock pin under the clock-slew
# repair's threshold, and every port register within the port repair's distance of their mean arrival.
proc round_aims_met {done_setup_ps clock_slew_ps port_ps} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set electrical [regexp -all {VIOLATED} $text]
  set clock_worst 0.0
  dict for {name worst} [clock_net_slews] {
    set clock_worst [expr {max($clock_worst, $worst)}]
  }
  set arrivals {}
  foreach name [port_registers] {
    lappend arrivals [get_property [get_pins "$name/CLK"] arrival_max_rise]
  }
  set mean [average_of $arrivals]
  set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
  set met [expr {$setup >= $done_setup_ps && $hold >= 0.0 && $electrical == 0 && $clock_worst <= $clock_slew_ps
    && $spread <= $port_ps}]
  puts [format "FLOW round aims at the start: setup %.1f ps (aim %.1f), hold %.1f ps, %d slew or capacitance pins,\
 clock pin slew %.1f ps (aim %.1f), port registers within %.1f ps of their mean (aim %.1f): %s" \
    $setup $done_setup_ps $hold $electrical $clock_worst $clock_slew_ps $spread $port_ps [expr {$met ? "met" : "not met"}]]
  return $met
}

# A block that meets them is written unchanged: the input database is copied, since a database written from
# a session that has extracted its wires broke sign-off's drc (run O5, see vt_routed.tcl).
set done_setup_ps [expr {[info exists ::env(FLOW_ECO_DONE_SETUP_PS)] ? $::env(FLOW_ECO_DONE_SETUP_PS) : 3.0}]
if {[round_aims_met $done_setup_ps 56.0 40.0]} {
  file copy -force $build_dir/$from_stage.odb $build_dir/$to_stage.odb
  puts "FLOW the block meets the round's aims: $to_stage.odb is $from_stage.odb unchanged, nothing routed"
  exit
}

# repair the clocks first, so that the timing repairs see the clock arrivals that stand
repair_clock_slew 56.0 30
delay_early_port_registers 40.0
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing "after the clock repairs"
advance_macro_clocks 10.0
# Registers within 10 ps of failing count as failing: on run T, 15 registers of u_disp_in that had passed on the
# round's estimate failed by up to 8.2 ps once routed, none of them given a later clock.
pad_capture_hold 10.0 40.0 45.0 60.0 3
delay_failing_captures 10.0 10.0 30.0
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_stage_timing "after delaying failing captures"

# repair slew and setup on the extracted wires
# New nets have no parasitics until they are routed, so the figures after them are estimates.
remove_delay_buffers 1000 8
report_stage_timing "after removing delay buffers"
# The 10% slew margin allows for the drift of the routes: run O, repaired without one, had 50 pins over the
# limit once routed again. The repair has no estimate for the nets that it changes (EST-0027, wire-load models).
# A wire-length bound of 60 um (run Q) put 5,704 buffers on 4,877 nets, which read as a gain while their new
# nets had no wires (setup -17.9 to -8.7 ps), and the block routed again read -118.6 ps. So FLOW_ECO_MAX_WIRE_LENGTH
# (um) is off unless set.
set max_wire_length [expr {[info exists ::env(FLOW_ECO_MAX_WIRE_LENGTH)] ? $::env(FLOW_ECO_MAX_WIRE_LENGTH) : 0}]
if {$max_wire_length > 0} {
  repair_design -slew_margin 10 -max_wire_length $max_wire_length
} else {
  repair_design -slew_margin 10
}
report_stage_timing "after repair_design"
repair_extracted_slew 288.0
report_stage_timing "after the slew repair on the extraction"
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -max_passes 100
swap_failing_paths_to_slvt 2
report_stage_timing "after setup repair"

# repair hold in function and in scan shift, with the delay cells freed
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
time_port_hold
isolate_scan_inputs scan_hold_${to_stage}
# A wider margin costs setup: at 20 ps, run O2 took 14,338 hold buffers against run O's 2,768 at 12 ps, and
# read -78.7 ps of setup once routed, against -23.6 ps.
set hold_margin [expr {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] ? $::env(FLOW_ECO_HOLD_MARGIN) : 12}]
# The setup margin keeps hold buffers off paths whose setup slack would fall under it: on run O2, 207 of the 383
# paths that failed setup once routed passed a hold buffer, two of them on the worst (hold34703, hold34704).
set hold_setup_margin [expr {[info exists ::env(FLOW_ECO_HOLD_SETUP_MARGIN)] ? $::env(FLOW_ECO_HOLD_SETUP_MARGIN) : 20}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $delay_cells
report_stage_timing "after hold repair"

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [lindex [dict get $masters_before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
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

# find the nets whose pins changed: on a new, moved or resized cell, or with a pin more or fewer
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
puts "FLOW [dict size $touched] nets changed by the round"

# give a net guides over its pins
# The guide covers the bounding box of the net's pins, widened to whole routing cells, on M2 to M5, and each pin's
# routing cell on M1. On run O2 guides on M2 and M3 alone held a 29-load slew buffer's net to those layers, and
# its wire took 148.8 ps.
proc guide_over_pins {net} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set cell_x [lindex [$grid getGridX] 1]
  set cell_y [lindex [$grid getGridY] 1]
  set tech [[ord::get_db] getTech]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x1 [expr {[tcl::mathfunc::min {*}$xs] / $cell_x * $cell_x}]
  set y1 [expr {[tcl::mathfunc::min {*}$ys] / $cell_y * $cell_y}]
  set x2 [expr {([tcl::mathfunc::max {*}$xs] / $cell_x + 1) * $cell_x}]
  set y2 [expr {([tcl::mathfunc::max {*}$ys] / $cell_y + 1) * $cell_y}]
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
  set layer [$tech findLayer M1]
  foreach x $xs y $ys {
    set pin_x [expr {$x / $cell_x * $cell_x}]
    set pin_y [expr {$y / $cell_y * $cell_y}]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $pin_x $pin_y [expr {$pin_x + $cell_x}] [expr {$pin_y + $cell_y}]] 0
  }
}

set_implementation_limits
# Keeping the unchanged nets' wires, without their guides, brought run O4's detailed route to 2.6 million
# markers at 30% of its first pass (38 GB), so the whole block is routed again from the guides unless
# FLOW_ECO_KEEP_WIRES is 1.
set keep_wires [expr {[info exists ::env(FLOW_ECO_KEEP_WIRES)] ? $::env(FLOW_ECO_KEEP_WIRES) : 0}]
set route_options {}
if {$keep_wires} {
  # route the changed nets only, over the other nets' wires
  # The detailed router reads every net's wires, but assigns tracks to, routes and rips up only nets that have
  # guides. The unchanged nets lose their guides and keep their wires, so they stay as they were timed, and the
  # changed nets lose their wires and get guides over their pins. The router's rip-up-all passes, from the 17th
  # on, also reroute nets without guides, so it stops after 16.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net clearGuides
    if {![dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      guide_over_pins $net
    }
  }
  puts "FLOW [dict size $touched] changed nets guided over their pins, wires of $destroyed destroyed, other wires kept"
  lappend route_options -droute_end_iter 16
} else {
  # route the changed nets again globally, then every net in detail from the guides
  # The global router marks a net for its incremental pass when a pin joins it, so each changed net's pins are
  # joined again once the pass has started, and only those nets get new guides. The detailed router routes every
  # net that has a guide, over any wires that it has: on a trial of this round that kept the other wires it had
  # 4.2 million markers at 60% of its first pass, at 41.5 GB, and was stopped. So every signal wire is destroyed,
  # and the other nets, the clock trees among them, are routed again from their old guides, which keeps them
  # near their timed routes. The first round's full global route had moved the clock of u_ground by 35 ps.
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

  # guide the changed nets that the incremental pass left without any
  # On run O the pass gave none to 3,135 new nets, the hold buffers' among them, which the detailed router then
  # left unrouted without a marker, and sign-off's lvs found them open.
  set guided 0
  dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] > 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    guide_over_pins $net
    incr guided
  }
  puts "FLOW $guided changed nets given guides over their pins"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "FLOW [dict size $touched] changed nets routed globally again, wires of $destroyed nets destroyed"
}

if {[info exists ::env(FLOW_ROUTE_THREADS)]} {
  set_thread_count $::env(FLOW_ROUTE_THREADS)
}

# A pin without an access point (DRT-1231) can stop the router on nets that were not touched, so the wires
# of the nets it names are destroyed as well and the router runs once more.
set route_command {detailed_route -output_drc $build_dir/${to_stage}_drc.rpt -verbose 1 {*}$route_options}
if {[catch $route_command message]} {
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  set stuck [lsort -unique [regexp -all -inline -- {net ([^ ,]+)} $message]]
  foreach {match name} $stuck {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$keep_wires} {
      $net clearGuides
      guide_over_pins $net
    }
  }
  puts "FLOW DRT-1231: wires of [expr {[llength $stuck] / 2}] more nets destroyed"
  eval $route_command
}

# count the router's markers and the nets that they name
proc route_markers {file} {
  set markers 0
  set nets {}
  if {[file exists $file]} {
    set input [open $file]
    foreach line [split [read $input] "\n"] {
      if {[string match "*violation type*" $line]} { incr markers }
      foreach {match name} [regexp -all -inline -- {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
    close $input
  }
  return [list $markers [dict keys $nets]]
}
lassign [route_markers $build_dir/${to_stage}_drc.rpt] markers marked
puts "FLOW routed ECO detailed route: $markers DRC markers"

# route the nets at markers again, which the router could not rip up without guides
if {$keep_wires && $markers > 0} {
  foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    guide_over_pins $net
  }
  puts "FLOW [llength $marked] nets at markers given guides and routed again"
  eval $route_command
  lassign [route_markers $build_dir/${to_stage}_drc.rpt] markers marked
  puts "FLOW routed ECO detailed route, second pass: $markers DRC markers"
}
check_antennas -report_file $build_dir/${to_stage}_antenna.rpt

# stop on any net that the router left without wires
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
