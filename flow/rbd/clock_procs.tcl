# rbd clock tree procedures

# The tree stage and the ECO round on the routed block share them.

# follow a clock net up through buffers to the net at its root
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "FLOW clock net [$net getName] is deeper than 64 buffers"
}

# cut a list of {iterm x y} sinks in two along its longer side until each part spans at most span_um
proc split_clusters {sinks span_um} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || $dx + $dy <= $span_um * 1000} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $span_um] \
            [split_clusters [lrange $sorted $half end] $span_um]]
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

# give the register pins of each slow clock net buffers of their own, one for each cluster
# For a gated clock with few registers, the tree builder makes leaves that each cover a quadrant of the gate's
# registers. On run L's tree, 38 leaf nets spread their sinks over more than 50 um, and the builder's wire repair
# then put a buffer at one end of the longest (u_traceback.walk_tag, 12 sinks over 118 um, 133 ps of slew at TT
# against the 60 ps limit). Clock slew here is wire slew, and SS reads within 2% of TT.
proc split_slow_leaves {slew_limit_ps span_um} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set large [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  estimate_parasitics -placement
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/CLK"] slew_max])}]
    }
    if {$worst > $slew_limit_ps} {
      lappend slow [list $net $sinks $worst]
    }
  }
  foreach entry $slow {
    lassign $entry net sinks worst
    set clusters [split_clusters $sinks $span_um]
    # halve a tight cluster that is slow all the same
    if {[llength $clusters] == 1 && [llength $sinks] > 1} {
      set singles [split_clusters $sinks 0]
      set half [expr {[llength $singles] / 2}]
      set clusters [list [concat {*}[lrange $singles 0 [expr {$half - 1}]]] [concat {*}[lrange $singles $half end]]]
    }
    foreach cluster $clusters {
      set index [incr ::split_buffers]
      set buffer [odb::dbInst_create $block [expr {[llength $cluster] > 6 ? $large : $small}] "clkbuf_split_$index"]
      set leaf [odb::dbNet_create $block "clknet_split_$index"]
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
    puts [format "FLOW split %s (%d register pins, %.1f ps of slew) into %d clusters" \
      [$net getName] [llength $sinks] $worst [llength $clusters]]
  }
  puts "FLOW [llength $slow] slow clock nets split, $::split_buffers cluster buffers in all"
}
set split_buffers 0

# find the registers that the disp_ and bnd_ ports reach through logic
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {![regexp {^(disp|bnd)_} $name] || $net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $front] > 0} {
      set next {}
      foreach current $front {
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal] == $forward} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            if {!$forward || [[$iterm getMTerm] getName] ne "CLK"} {
              dict set registers [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} continue
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

# find the net above a clock pin's buffers, at a clock gate or a port
proc branch_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "FLOW clock net [$net getName] is deeper than 64 buffers"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_arrivals {registers} {
  estimate_parasitics -placement
  set arrivals {}
  foreach name $registers {
    dict set arrivals $name [get_property [get_pins "$name/CLK"] arrival_max_rise]
  }
  return $arrivals
}

proc average_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# bring the port registers' clock arrivals near their mean
# Sign-off holds each port register's clock arrival within 50 ps of the mean of them all, at every corner. On
# run L's tree at SS, the 256 input registers of u_disp_in behind its input gate arrived 46 ps before the mean of
# 615.6 ps on average, and twelve registers of u_bnd_out at the east edge, behind a wire buffer of the builder's,
# 85 ps after it. An early branch behind a clock gate gets a buffer beside the gate, which delays that branch and
# nothing else. The leaf buffers of late registers are fed from one level higher up, a step that is undone if
# it does not bring those registers nearer. Each round is timed again at SS.
proc balance_port_registers {early_ps late_ps rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set registers [port_registers]
  set arrivals [port_arrivals $registers]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set average [average_of [dict values $arrivals]]
    set changed 0

    # delay the early branches at their gates
    set branches {}
    dict for {name arrival} $arrivals {
      dict lappend branches [[branch_root [[$block findInst $name] findITerm CLK]] getName] $name
    }
    dict for {root names} $branches {
      set branch_mean [average_of [lmap name $names {dict get $arrivals $name}]]
      if {$branch_mean >= $average - $early_ps} continue
      set net [$block findNet $root]
      set gate [net_driver $net]
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        puts [format "FLOW %d port registers on %s arrive %.1f ps early, not behind a clock gate" \
          [llength $names] $root [expr {$average - $branch_mean}]]
        continue
      }
      set buffer [odb::dbInst_create $block $master "clkbuf_port_[incr added]"]
      set delayed [odb::dbNet_create $block "clknet_port_$added"]
      $delayed setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $delayed
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "FLOW %d port registers on %s at %.1f ps against a mean of %.1f: clkbuf_port_%d added" \
        [llength $names] $root $branch_mean $average $added]
      set changed 1
    }

    # feed the leaf buffers of late registers from one level up
    set late {}
    dict for {name arrival} $arrivals {
      if {$arrival > $average + $late_ps} {
        lappend late $name
      }
    }
    set moves {}
    foreach name $late {
      set leaf [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [dict exists $moves [$leaf getName]]} continue
      set parent [[$leaf findITerm A] getNet]
      set driver [net_driver $parent]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      dict set moves [$leaf getName] [list $parent [[$driver findITerm A] getNet]]
    }
    if {[dict size $moves] > 0} {
      set before [average_of [lmap name $late {dict get $arrivals $name}]]
      dict for {leaf nets} $moves {
        set pin [[$block findInst $leaf] findITerm A]
        $pin disconnect
        $pin connect [lindex $nets 1]
      }
      set trial [port_arrivals $registers]
      set after [average_of [lmap name $late {dict get $trial $name}]]
      if {$after < $before - 2.0} {
        puts [format "FLOW %d late port registers from %.1f to %.1f ps: %d leaf buffers fed one level up" \
          [llength $late] $before $after [dict size $moves]]
        set changed 1
      } else {
        dict for {leaf nets} $moves {
          set pin [[$block findInst $leaf] findITerm A]
          $pin disconnect
          $pin connect [lindex $nets 0]
        }
        puts [format "FLOW %d late port registers would go from %.1f to %.1f ps one level up: not moved" \
          [llength $late] $before $after]
      }
    }

    if {!$changed} break
    set arrivals [port_arrivals $registers]
  }
  set arrivals [lsort -real [dict values [port_arrivals $registers]]]
  puts [format "FLOW %d port registers at SS: mean %.1f ps, earliest %.1f, latest %.1f; %d buffers added" \
    [llength $registers] [average_of $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $added]
}
