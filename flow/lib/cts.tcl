# clock tree stage
source flow/lib/common.tcl
source flow/lib/closure.tcl

# read the placement at the slow and fast corners
read_stage_corners 3_place {SS FF}
read_constraints $sdc_func
set_implementation_limits
release_port_buffers

# build the clock trees
source flow/rbd/clock.tcl

# time the built trees
# The SDC is read again so that the port budgets count from the trees' mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# split slow leaves and balance the port registers
split_slow_leaves 55 30
split_slow_leaves 55 30
balance_port_registers 20 35 4

# time the balanced trees
# Port budgets count from the new mean. Reading the SDC also resets the wire RC, clock wires included.
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage_timing "after the tree"

# repair slew, capacitance and fanout
repair_design
detailed_placement

# repair setup at SS
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 200 -skip_buffer_removal
swap_failing_paths_to_slvt 4

# repair hold at FF with the delay cells freed
# Every SRAM input needs 50 ps of hold, and the delay cells give it with a few cells a pin.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
time_port_hold
isolate_scan_inputs scan_hold_tree
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# repair scan shift hold
# The functional SDC holds scan_en low, so the chains are timed here with scan_en and scan_mode at 1. Hold
# does not depend on the period, and both modes give hold the same uncertainty.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_stage_timing "in scan shift"
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_dont_use $delay_cells

# legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_slices

# report the repaired tree and timing
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage_timing "after repair"
set_case_analysis 1 [get_ports {scan_en scan_mode}]
report_stage_timing "after repair in scan shift"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_mix

write_stage 4_cts
