# rbd clock tree

# estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree runs on M5 at about 19.
set_wire_rc -clock -layer M5

source flow/rbd/clock_procs.tcl

# detach the SRAM clock pins
# The tree builder would give the ten macros a tree of their own, clocked well ahead of the registers
# that launch into them, so they join the register tree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [block_macros] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "FLOW [$inst getName]/clk is not connected"
  }
  lappend sram_clocks [list $pin [clock_root $net]]
  $pin disconnect
}
puts "FLOW [llength $sram_clocks] SRAM clock pins detached"

# note the input nets, to find any pin that the tree builder leaves unconnected
set input_nets [note_input_nets]

# build core_clk from the south pin and fabric_clk to the register file
# The clock nets get no double-spacing rule: on run C global routing took it off 488 of them, round by round,
# to relieve the congestion in the lanes, and spent most of its time doing so.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
reconnect_lost_inputs $input_nets "the tree builder"
unset input_nets

# find the leaf buffers of each tree, by the net at their root
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    lappend leaves [list $inst $net [clock_root [[$inst findITerm A] getNet]]]
  }
}
puts "FLOW [llength $leaves] leaf buffers drive registers"

# give each SRAM clock pin a buffer of its own, fed from the net above the nearest leaf of its tree
# Hung straight on a leaf, a macro's pin and its wire overloaded that leaf and clocked the SRAM about
# 200 ps after the registers that read it (run of the clock stage on run B, u_decision.g_macro[3]);
# one level up, through a buffer beside the pin, it arrives with the registers.
set db [ord::get_db]
set sram_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin root
  set macro [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst net leaf_root
    if {$leaf_root ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "FLOW no leaf buffer of $root for [$macro getName]"
  }
  set parent [[[lindex $best 0] findITerm A] getNet]
  incr index
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # beside the pin, outside the macro's pin edge; legalization moves it onto a row
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - 4000}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + 4000}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "FLOW %s/clk on clkbuf_sram_%d from %s, leaf %.1f um away" [$macro getName] $index [$parent getName] [expr {$best_distance / 1000.0}]]
}
