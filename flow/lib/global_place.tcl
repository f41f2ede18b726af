# global placement stage
source flow/lib/common.tcl

# read the floorplan and constraints
read_stage 1_floorplan
read_constraints $sdc_func
check_constraints
set_implementation_limits

# place timing-driven at the target density
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# read congestion by global routing
source flow/lib/congestion.tcl
report_congestion $build_dir/2_congestion.rpt

write_stage 2_global_place
