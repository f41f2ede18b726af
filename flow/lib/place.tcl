# placement stage
source flow/lib/common.tcl

# read the global placement and constraints
read_stage 2_global_place
read_constraints $sdc_func
set_implementation_limits

# stitch the scan chains by location
# The stitching script keeps its chain report and stitched netlist beside the stage databases.
set ::env(SCAN_OUT_DIR) $build_dir/scan
source flow/scan_stitch.tcl

# give each tie load a tie cell of its own
# Synthesis ties every scan input low until the chains are stitched, so it keeps one tie cell per value. On
# run E's routed block the shared tie-low cell drove 119 pins across the die at 3.1 ns of slew.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie_pin]
}

# buffer the input ports
# Sign-off wants a buffer at every port that switches, and setup repair removes buffers, so the port buffers
# are kept from it. scan_en and scan_mode stay under case analysis here and are buffered at global routing.
# Global connection skips cells marked dont_touch, so the new buffers get their supplies first.
buffer_ports -inputs
global_connect
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "FLOW $port_buffers input port buffers kept"

# repair slew, capacitance and fanout
# The margins buffer the long nets into and out of the fixed slice registers,
# whose 280 to 300 ps slews were under the limit but cost each path 120 ps.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# legalize the rest
detailed_placement
check_placement -verbose

# repair setup at the slow corner
# A quick placement for CI leaves setup as it is.
if {![info exists ::env(FLOW_PLACE_QUICK)] || !$::env(FLOW_PLACE_QUICK)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 1000
  detailed_placement
}
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# report placed timing and area
source flow/lib/report.tcl
report_placed $build_dir/3_place

write_stage 3_place
