set clk_period 1000
set reg_clk_period 10000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_clk_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# the six clock muxes pass clk and reg_clk in functional mode
set_case_analysis 0 [get_ports test_mode]
# every clock gate follows its own enable in functional mode
set_case_analysis 0 [get_ports scan_en]
# test_clk is held low in functional mode, and test_mode keeps the shift-clock counter cleared
set_case_analysis 0 [get_ports test_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# twice the derate for the record and log SRAMs, which have only a typical view
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# headers, south edge
set header_inputs [get_ports {hdr*_valid hdr*_desc[*]}]
set_input_delay {*}$core_edge -max 450 $header_inputs
set_input_delay {*}$core_edge -min 0 $header_inputs

# vc status, south edge
set vc_inputs [get_ports {vc*_occupancy[*] vc*_stall[*]}]
set_input_delay {*}$core_edge -max 500 $vc_inputs
set_input_delay {*}$core_edge -min 0 $vc_inputs

# root flags, north edge
set_output_delay {*}$core_edge -max 550 [get_ports {root_flag[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {root_flag[*]}]

# export stream, east edge
set_input_delay {*}$core_edge -max 400 [get_ports exp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports exp_ready]
set export_outputs [get_ports {exp_valid exp_data[*] exp_last}]
set_output_delay {*}$core_edge -max 400 $export_outputs
set_output_delay {*}$core_edge -min 0 $export_outputs

# register port, east edge
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$port_edge -max 4000 $register_inputs
set_input_delay {*}$port_edge -min 0 $register_inputs
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$port_edge -max 4000 $register_outputs
set_output_delay {*}$port_edge -min 0 $register_outputs

# scan ports, a tenth of the period each way on the core clock
set scan_budget [expr {0.1 * $clk_period}]
set scan_inputs [get_ports {scan*_in[*]}]
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set scan_outputs [get_ports {scan*_out[*]}]
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# resets, each in its own domain
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$port_edge 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous and enter through two-flop synchronizers,
# so only their delay to the first stage is bounded, to one core clock period
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $clk_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk and reg_clk are asynchronous. The request and acknowledge cross through two-flop
# synchronizers, and address, write data and read data are held stable from before the
# synchronized request or acknowledge until after it, so every crossing is bounded to
# one core clock period, well inside the two synchronizer stages.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
