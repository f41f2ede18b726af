# global placement stage
source flow/lib/common.tcl

# read the floorplan and constraints
read_stage 1_floorplan
read_constraints $sdc_func
check_constraints
set_implementation_limits

# place and fix the lane slices
# They are fixed before global placement, so that the placer puts each lane's logic beside its registers.
# Fixed after it, on run C, they pulled their logic across the lanes: 8,532 nets crossed the worst lane cut
# at global route against 1,123 before, and the spine overflowed.
source flow/rbd/slices.tcl

# place timing-driven at the target density
# FLOW_PLACE_QUICK places without the timing and routability passes, which take most of the stage's 24 minutes,
# for CI, whose checks at placement judge constraints, supplies, macros and slices, not slack or congestion.
set quick [expr {[info exists ::env(FLOW_PLACE_QUICK)] && $::env(FLOW_PLACE_QUICK)}]
if {$quick} {
  global_placement -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
}

write_stage 2_global_place
if {$quick} {
  puts "FLOW quick placement: congestion map skipped"
  exit
}

# read congestion by global routing
# The map is read with few rip-up iterations and without the reset and scan enable nets, which reach every
# register and are buffered only in the placement stage. Each iteration took over five minutes at this size.
source flow/lib/congestion.tcl
report_congestion $build_dir/2_congestion.rpt {-congestion_iterations 5 -skip_large_fanout_nets 1000}
