# SLVT share check

source flow/rbd/setup.tcl
set_thread_count 4
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set limit_pct 28.0

# read the database
puts "check_vt: reading $check_db"
if {![file exists $check_db]} {
  puts "MISS database: $check_db is missing"
  puts "check_vt: FAIL"
  exit 1
}
read_db $check_db
set block [ord::get_db_block]

# count cells by Vt flavor
# Taps, fill and decap cells carry no logic, so they are listed apart and left out of the share.
# Tie cells are counted as logic.
set flavors {}
foreach flavor $vt_flavors {
  lappend flavors [dict get $vt_names $flavor]
}
foreach name [concat $flavors unknown] {
  set logic_count($name) 0
  set physical_count($name) 0
}
set macro_count 0
set unknown_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $master_name in $macro_masters} {
    incr macro_count
    continue
  }
  set vt unknown
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor] && $flavor in $vt_flavors} {
    set vt [dict get $vt_names $flavor]
  } elseif {$master_name ni $unknown_masters} {
    lappend unknown_masters $master_name
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] \
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr physical_count($vt)
  } else {
    incr logic_count($vt)
  }
}

# report the counts
set logic_total 0
set physical_total 0
foreach name [concat $flavors unknown] {
  incr logic_total $logic_count($name)
  incr physical_total $physical_count($name)
}
puts [format "check_vt: %-8s %10s %10s" "Vt" "cells" "tap/fill"]
foreach name [concat $flavors unknown] {
  puts [format "check_vt: %-8s %10d %10d" $name $logic_count($name) $physical_count($name)]
}
puts [format "check_vt: %-8s %10d %10d" total $logic_total $physical_total]
puts "check_vt: $macro_count macros left out"

# judge the share
set failed 0
if {[llength $unknown_masters] > 0} {
  puts "MISS Vt flavor: [llength $unknown_masters] masters without a known flavor: [lrange $unknown_masters 0 9]"
  set failed 1
}
if {$logic_total == 0} {
  puts "MISS cells: no standard cells in $check_db"
  puts "check_vt: FAIL"
  exit 1
}
set share_pct [expr {100.0 * $logic_count(SLVT) / $logic_total}]
set detail [format "%d of %d cells (%.2f%%), limit %.1f%%" $logic_count(SLVT) $logic_total $share_pct $limit_pct]
if {$share_pct > $limit_pct} {
  puts "MISS SLVT share: $detail"
  set failed 1
} else {
  puts "PASS SLVT share: $detail"
}
set with_physical [expr {100.0 * ($logic_count(SLVT) + $physical_count(SLVT)) / ($logic_total + $physical_total)}]
puts [format "check_vt: with taps, fill and decap counted the share would be %.2f%%" $with_physical]

if {$failed} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: PASS"
