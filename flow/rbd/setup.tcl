# rbd block settings

# design and inputs
set design rbd
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/rbd.v"}]
set sdc_func [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set thread_count 8

# kit
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set macro_masters {fakeram7_64x256 fakeram_256x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# outline
set start_utilization 0.53
set aspect_ratio 1.5
set core_margin 2.16

# rows and taps
set tap_distance 30
set row_halo 1.08
set row_min_width 14.0

# macro keep-outs: pin-edge halo and the gap between stacked macros
set pin_halo 5.0
set stack_gap 2.16

# pin layers by edge
set pin_layers {west {M4 M6} east {M4 M6} north {M5} south {M5}}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set noc_layer M7
set noc_bands 6

# placement
set place_density 0.60
set setup_corner SS

# floorplan zones
set slice_units {u_score u_dp}
set slice_file slices.tsv
set input_zone_width 16.2
set slice_density 0.25
set traceback_width 20.0
