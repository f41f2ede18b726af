# lane slice placement check

source flow/lib/common.tcl
set_thread_count 4
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set assignment_file [expr {[info exists ::env(CHECK_SLICE_FILE)] ? $::env(CHECK_SLICE_FILE) : "$build_dir/$slice_file"}]
set failed 0

proc fail {text} {
  global failed
  puts "MISS $text"
  incr failed
}

proc stop {text} {
  puts "MISS $text"
  puts "check_slices: FAIL"
  exit 1
}

# read the assignment written by the slice script
puts "check_slices: reading $assignment_file"
if {![file exists $assignment_file]} {
  stop "assignment: $assignment_file is missing"
}
set handle [open $assignment_file]
set line_number 0
array unset assigned
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]] \
      || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
    close $handle
    stop "assignment: line $line_number of $assignment_file is not name, lane, x, y, orientation"
  }
  set name [lindex $fields 0]
  if {[info exists assigned($name)]} {
    fail "assignment: $name is listed twice"
  }
  set assigned($name) [lrange $fields 1 end]
}
close $handle
set assigned_count [array size assigned]
if {$assigned_count == 0} {
  stop "assignment: $assignment_file lists no registers"
}
puts "check_slices: $assigned_count registers assigned"

# read the database
puts "check_slices: reading $check_db"
if {![file exists $check_db]} {
  stop "database: $check_db is missing"
}
read_libraries
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# compare each assigned register with its final placement
# The assignment is written to 1 nm, so a difference below 0.6 nm is rounding.
set in_place 0
set moved 0
set absent 0
foreach name [lsort -dictionary [array names assigned]] {
  lassign $assigned($name) lane x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name (lane $lane): not in the database"
    incr absent
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set actual_x [expr {$inst_x / double($dbu)}]
  set actual_y [expr {$inst_y / double($dbu)}]
  set status [$inst getPlacementStatus]
  if {abs($actual_x - $x) > 0.0006 || abs($actual_y - $y) > 0.0006 || [$inst getOrient] ne $orient || $status ni {FIRM LOCKED}} {
    fail [format "%s (lane %d): at %.3f %.3f %s %s, assigned %.3f %.3f %s fixed" \
      $name $lane $actual_x $actual_y [$inst getOrient] [string tolower $status] $x $y $orient]
    incr moved
  } else {
    incr in_place
  }
}

# find registers of the scorer and the DP that the assignment leaves out
set unit_pattern "^([join $slice_units |])\[./\]"
set register_count 0
set unassigned 0
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[$inst isBlock] || ![regexp $unit_pattern $name]} continue
  incr register_count
  if {![info exists assigned($name)]} {
    fail "$name: register of [lindex [split $name ./] 0] not in the assignment"
    incr unassigned
  }
}
if {$register_count == 0} {
  fail "database: no registers of [join $slice_units { or }] found"
}

# summary
puts "check_slices: $register_count registers of [join $slice_units { and }] in the database, $assigned_count assigned"
puts "check_slices: $in_place in place, $moved moved, turned or not fixed, $absent missing from the database, $unassigned not assigned"
if {$failed > 0} {
  puts "check_slices: FAIL"
  exit 1
}
puts "check_slices: PASS"
