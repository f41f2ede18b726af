# hand-off views
source flow/lib/common.tcl
source flow/lib/closure.tcl

# Each corner is written in a session of its own, because with several corners loaded every timing view
# gets the slow corner's clock-to-output.
set corner [expr {[info exists ::env(FLOW_VIEW_CORNER)] ? $::env(FLOW_VIEW_CORNER) : $setup_corner}]
set view_dir $build_dir/views
file mkdir $view_dir

# read the final block at one corner
read_stage_corners final [list $corner]

# read the SDC without port driving cells
# A driving cell would count into every arc of the timing model (about 25 ps on ASAP7) and hide hold at the top.
set input [open $sdc_func]
set sdc_text [read $input]
close $input
set output [open $view_dir/views.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $output $line
  }
}
close $output
set ::clock_tree_built 1
read_constraints $view_dir/views.sdc
set_propagated_clock [all_clocks]

# extract parasitics and write them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
report_stage_timing "views at $corner"

# write the timing model of this corner
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "FLOW wrote $view_dir/${design}_$corner.lib"

# write the abstract, netlist and constraints once, at the setup corner
# The constraints are written as timed, with the port drivers and the trees' reference pins.
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set physical_cells [list $tap_master]
  foreach flavor $vt_flavors {
    lappend physical_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  write_verilog -remove_cells $physical_cells $view_dir/$design.v
  read_constraints $sdc_func
  write_sdc -no_timestamp $view_dir/$design.sdc
  puts "FLOW wrote $view_dir/$design.lef, $design.v and $design.sdc"
}
