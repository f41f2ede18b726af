# rbd scan shift mode

# core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Hold scan_en high, because every scan flop takes SI and every clock
# gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode high, because it holds the SRAMs disabled and takes each
# reset straight from its pin during shift.
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty has a typical
# corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# scan chains and test controls
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core_arrival -max 2000 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Time the reset pins as ordinary tester inputs, because scan_mode takes
# each reset straight from its pin while the chains shift.
set_input_delay {*}$core_arrival -max 2000 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_arrival -max 2000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_arrival -min 0 [get_ports fabric_rst_n]

# disparity stream
set disp_inputs [get_ports {disp_tdata* disp_tvalid disp_tlast disp_tuser disp_tid*}]
set_input_delay {*}$core_arrival -max 2000 $disp_inputs
set_input_delay {*}$core_arrival -min 0 $disp_inputs
set_output_delay {*}$core_arrival -max 2000 [get_ports disp_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports disp_tready]

# boundary stream
set_input_delay {*}$core_arrival -max 2000 [get_ports bnd_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports bnd_tready]
set bnd_outputs [get_ports {bnd_tdata* bnd_tvalid bnd_tlast}]
set_output_delay {*}$core_arrival -max 2000 $bnd_outputs
set_output_delay {*}$core_arrival -min 0 $bnd_outputs

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_arrival -max 2000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_output_delay {*}$fabric_arrival -max 2000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Bound the crossings from core to fabric by one core period with clock
# latency ignored, because the functional clocks are asynchronous. A chain
# that changes clock passes a lockup latch on its launch clock, which holds
# the data for half a shift period and so covers the hold check dropped here.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Bound the crossings from fabric to core the same way, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
