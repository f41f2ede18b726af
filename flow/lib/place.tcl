# placement stage
source flow/lib/common.tcl

# read the global placement and constraints
read_stage 2_global_place
read_constraints $sdc_func
set_implementation_limits

# place and fix the lane slices
source flow/rbd/slices.tcl

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize the rest
detailed_placement
check_placement -verbose

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# report placed timing and area
source flow/lib/report.tcl
report_placed $build_dir/3_place

write_stage 3_place
