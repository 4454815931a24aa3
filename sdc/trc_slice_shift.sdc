set clk_period 10000

# shift clock on the core clock port
create_clock -name shift_clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# the chains shift at every edge in this mode, so scan enable is held high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the regfile has only a typical view, so it gets twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan chains, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, which hold still while the chains shift
set functional_inputs [get_ports {rst_n hdr_valid hdr_desc[*] vc_occupancy[*] vc_stall[*] time_now[*] epoch_now epoch_roll rec_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] slice_id[*]}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {cong_backed_up[*] cong_stalled[*] rec_valid rec_data[*] rec_last cfg_rdata[*]}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
