# bad routing case for the floorplan check
# Writes a copy of a placed database with a signal wire on M7 inside the first NoC band (scan_en)
# and one on M8 (scan_mode). scripts/check_floorplan.tcl must report a MISS for "NoC signals" and
# for "signal layers" on it.
source flow/lib/common.tcl
set source_db [expr {[info exists ::env(BAD_SOURCE_DB)] ? $::env(BAD_SOURCE_DB) : "build/flow/3_place.odb"}]
set bad_db [expr {[info exists ::env(BAD_DB)] ? $::env(BAD_DB) : "build/checks/bad_routing/bad.odb"}]
read_libraries
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# find the first NoC band
set m7 [$tech findLayer M7]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} break
}
set x [expr {([$box xMin] + [$box xMax]) / 2}]

# add an M7 wire inside it
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$block findNet scan_en]]
$encoder newPath $m7 ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 40000
$encoder end
puts "bad_routing: M7 wire of scan_en at x [expr {$x / 1000.0}] um"

# add an M8 wire
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$block findNet scan_mode]]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 100000 20000
$encoder addPoint 120000 20000
$encoder end
puts "bad_routing: M8 wire of scan_mode"

file mkdir [file dirname $bad_db]
write_db $bad_db
puts "bad_routing: wrote $bad_db"
