# rbd synthesis
yosys -import

set design rbd
set out_dir [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/synth"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
file delete -force $out_dir/tmp
file mkdir $out_dir/lib $out_dir/tmp

# Keep ABC's Liberty cache in the build folder and start it empty, because
# its entries are keyed by the set of files and not by their order.
set ::env(TMPDIR) [file normalize $out_dir/tmp]

# Collect the slow-corner Liberty of each flavor, unpacked for ABC. The
# INVBUF file must not come first, because ABC then aborts in mapping.
set flavors [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]
set cell_libs {}
foreach flavor $flavors {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    foreach packed [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*] {
      set unpacked $out_dir/lib/[file rootname [file tail $packed]]
      if {[file extension $packed] eq ".gz"} {
        if {![file exists $unpacked] || [file mtime $unpacked] < [file mtime $packed]} {
          exec gzip -dc $packed > $unpacked
        }
      } else {
        set unpacked $packed
      }
      lappend cell_libs $unpacked
    }
  }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]
set primary [string map {LVT L RVT R SLVT SL} [lindex $flavors 0]]
set seq_lib [lsearch -inline $cell_libs *_SEQ_[lindex $flavors 0]_*]

# read cells and macros as black boxes
read_liberty -lib {*}$cell_libs {*}$macro_libs

# read the RTL in the order of design.json
set design_file [expr {[info exists ::env(SYNTH_DESIGN)] ? $::env(SYNTH_DESIGN) : "design.json"}]
set rtl_files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_file]
read_slang --top $design -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# keep every register of its own
# Flat synthesis merged equal pipeline registers across the lanes (406 of them, such as each DP lane's valid
# and first bits), so a lane's register left its slice and the sign-off's proof against the RTL found no
# partner for them. A kept flop is not merged with its equals.
yosys proc
yosys flatten
setattr -set keep 1 t:\$*dff* t:\$*dlatch*

# Elaborate flat and map adders to Kogge-Stone carry logic. Synthesis's own
# ABC pass is skipped, because the Liberty mapping below decides the timing.
synth -top $design -flatten -booth -noabc -extra-map $flow_home/platforms/common/lcu_kogge_stone.v

# release the kept flops
# A kept flop stays even when it drives nothing, so the mark comes off before the last clean-up. The later
# passes see mapped cells, which opt_merge leaves alone. The clean-up must not purge public names yet: with
# -purge here, each DP lane's cost registers took the name of the unit's cost bus (u_dp.cost[]) instead of
# their own (u_dp.g_lane[k].cost_q[]), and the slice script, which finds a register's lane by name, lost them.
setattr -unset keep t:\$_*DFF* t:\$_DLATCH*
opt_clean
chformal -remove
delete t:\$print

# name every flop after its register bit
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt_clean -purge

# list the synchronizer flops, which the scan chains leave out
set sync_cells [tee -q -s result.string select -list t:\$_*DFF* a:src=*rbd_sync.sv* a:src=*rbd_reset_sync.sv* %u %i]
set handle [open $out_dir/$design.sync_flops w]
foreach cell [split [string trim $sync_cells] "\n"] {
  if {$cell ne ""} {
    puts $handle [string map [list "$design/\\" "" "$design/" ""] $cell]
  }
}
close $handle

# Map flops to DFFHQNx1 and keep DFFHQx4 out, because it has no scan twin.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3*
opt
setundef -zero

# map logic for delay at the slow corner
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
set abc_script [expr {[info exists ::env(SYNTH_ABC_SCRIPT)] ? $::env(SYNTH_ABC_SCRIPT) : "$flow_home/scripts/abc_area.script"}]
abc -script $abc_script {*}$lib_args -constr $constraints \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use DLL* -dont_use DHL*

# Swap each flop for its scan twin. SDFHx1 stores the inverse of the selected
# input on QN, exactly as DFFHQNx1 does, so the mapped logic stays as it is.
# SI is tied low until the chains are stitched after placement.
yosys cd $design
set flops [tee -q -s result.string select -list t:DFFHQNx1_*]
chtype -map DFFHQNx1_ASAP7_75t_$primary SDFHx1_ASAP7_75t_$primary
foreach cell [split [string trim $flops] "\n"] {
  set name [string range $cell [string length $design/] end]
  connect -nomap -port $name SE scan_en
  connect -nomap -port $name SI 1'b0
}
yosys cd ..

# tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# reports
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/$design.check.rpt check
tee -o $out_dir/$design.cells.rpt stat {*}$stat_args
check -assert -mapped

# netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
