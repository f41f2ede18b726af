# finishing stage
source flow/lib/common.tcl
source flow/lib/closure.tcl

# read the routed block after its timing ECO
# FLOW_FINISH_FROM names another stage, such as 5_2_route for a block measured before its ECO.
set start_stage [expr {[info exists ::env(FLOW_FINISH_FROM)] ? $::env(FLOW_FINISH_FROM) : "5_5_vt"}]
read_stage_corners $start_stage {SS FF TT}

# fill every row
# Fill cells only, without decaps, because a decap's M1 added after routing can break spacing to the wires.
# Each flavor's fill goes beside its own cells, to keep the implant layers continuous.
set fill_masters {}
foreach flavor $vt_flavors {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_masters
check_placement -verbose
check_slices
global_connect
check_supplies

# write the final database and DEF
write_stage final
write_def $build_dir/final.def
puts "FLOW wrote $build_dir/final.def"

# time the routed block on extracted parasitics
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# read the parasitics back at every corner
# The extraction stays in the database until it is written and read as SPEF, so the timer would see no wires.
write_spef $build_dir/final.spef
foreach corner {SS FF TT} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints $sdc_func
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_stage_timing "routed"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_mix

# estimate static IR drop at TT (0.7 V) over the M9 straps
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so they take the extraction rules' values.
# The supply is set for the corner by name, because the analysis otherwise takes the voltage of the first corner read (SS).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner TT

# count each SRAM at the 2.5 mW set for IR analysis
foreach inst [block_macros] {
  set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 -corner TT
}

# analyze each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner TT -error_file $build_dir/final_ir_$net.rpt \
    -voltage_file $build_dir/final_ir_$net.csv
}

# stream the GDS with the platform's layer map, cells kept as instances
# The technology file lists its LEFs relative to the DEF's folder, or the signal vias are lost.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $vt_flavors {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}
set flow_home [file dirname [file dirname $platform_dir]]
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $build_dir
set gds_files {}
foreach flavor $vt_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# The fakeram macros ship no layout, so they stay empty cells (black boxes).
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
puts "FLOW wrote $build_dir/final.gds"
