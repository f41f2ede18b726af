# placed reports

proc report_placed {prefix} {
  global build_dir vt_names
  estimate_parasitics -placement

  # timing at the slow corner
  report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins} -digits 1 > $prefix.timing.rpt
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  foreach clock {core_clk fabric_clk} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [all_registers -clock $clock -data_pins]] 0]
    if {$path ne ""} {
      puts [format "FLOW worst setup slack to %s registers: %.1f ps" $clock [get_property $path slack]]
    }
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # area, utilization and Vt mix
  report_design_area
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match TAPCELL* $master]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
    dict incr counts $flavor
    incr total
  }
  dict for {flavor count} $counts {
    puts [format "FLOW %s cells: %d of %d (%.1f%%)" [dict get $vt_names $flavor] $count $total [expr {100.0 * $count / $total}]]
  }
}
