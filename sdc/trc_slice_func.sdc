set clk_period 1000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the chains stand still in functional mode, so scan enable is held low
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# Hold margin at every data port (specification, section Boundary hold margin): the top's
# and the slice's views see the slice's insertion delay as fixed figures, while flat timing
# derates it by 5% each way, and the top balances each slice within 7 ps of its own
# registers. Every port's minimum budget is therefore 25 ps short of the mean clock arrival.
set boundary_hold -25

# headers, south edge
set header_inputs [get_ports {hdr_valid hdr_desc[*]}]
set_input_delay {*}$outside -max 520 $header_inputs
set_input_delay {*}$outside -min $boundary_hold $header_inputs

# vc status, south edge
set vc_inputs [get_ports {vc_occupancy[*] vc_stall[*]}]
set_input_delay {*}$outside -max 570 $vc_inputs
set_input_delay {*}$outside -min $boundary_hold $vc_inputs

# scan ports, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min $boundary_hold $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $boundary_hold [get_ports {scan_out[*]}]

# time base, record link and register bus from the top, north edge
set north_inputs [get_ports {rst_n time_now[*] epoch_now epoch_roll rec_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] slice_id[*]}]
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min $boundary_hold $north_inputs

# congestion status, record link and read data to the top, north edge
set north_outputs [get_ports {cong_backed_up[*] cong_stalled[*] rec_valid rec_data[*] rec_last cfg_rdata[*]}]
set_output_delay {*}$outside -max 300 $north_outputs
set_output_delay {*}$outside -min $boundary_hold $north_outputs
