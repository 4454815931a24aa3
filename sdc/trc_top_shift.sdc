set test_clk_period 2500
set shift_period [expr {4 * $test_clk_period}]

# test clock
create_clock -name test_clk -period $test_clk_period [get_ports test_clk]
set_clock_uncertainty -setup [expr {0.03 * $test_clk_period}] [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# four shift phases, each one test_clk pulse in four, from the gates behind the johnson counter
for {set phase 0} {$phase < 4} {incr phase} {
    set first [expr {2 * $phase + 1}]
    create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
        -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
        [get_pins [format {u_shift_clocks.g_phase\[%d\].u_gate.u_icg/GCLK} $phase]]
    set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks shift_clk$phase]
    set_clock_uncertainty -hold 8 [get_clocks shift_clk$phase]
}

# the six clock muxes pass the shift phases in shift mode
set_case_analysis 1 [get_ports test_mode]
# every clock gate of the registers is held open through the shift, which clocks all flops
set_case_analysis 1 [get_ports scan_en]
# clk is held low through the shift
set_case_analysis 0 [get_ports clk]
# reg_clk is held low through the shift
set_case_analysis 0 [get_ports reg_clk]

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

# each slice's ports on that slice's phase
set port_budget [expr {0.2 * $shift_period}]
for {set port 0} {$port < 4} {incr port} {
    set phase_edge [at_mean_arrival shift_clk$port]
    set inputs [get_ports "scan${port}_in\[*\]"]
    set_input_delay {*}$phase_edge -max $port_budget $inputs
    set_input_delay {*}$phase_edge -min 0 $inputs
    set_input_delay {*}$phase_edge 0 [get_ports "hdr${port}_valid hdr${port}_desc\[*\] vc${port}_occupancy\[*\] vc${port}_stall\[*\]"]
    set outputs [get_ports "scan${port}_out\[*\]"]
    set_output_delay {*}$phase_edge -max $port_budget $outputs
    set_output_delay {*}$phase_edge -min 0 $outputs
}

# the top's own ports, register port included, on phase 0
set phase_edge [at_mean_arrival shift_clk0]
set top_inputs [get_ports {exp_ready csr_req csr_write csr_addr[*] csr_wdata[*] scan_top_in[*]}]
set_input_delay {*}$phase_edge -max $port_budget $top_inputs
set_input_delay {*}$phase_edge -min 0 $top_inputs
set top_outputs [get_ports {root_flag[*] exp_valid exp_data[*] exp_last csr_ack csr_rdata[*] scan_top_out[*]}]
set_output_delay {*}$phase_edge -max $port_budget $top_outputs
set_output_delay {*}$phase_edge -min 0 $top_outputs

# resets, both synchronized on phase 0 in shift mode
set_input_delay {*}$phase_edge 0 [get_ports {rst_n reg_rst_n}]

# The headers and VC status come from the router's ingress, which is stopped and unrelated to
# the shift phases, and in shift mode every flop loads its scan input and every clock gate
# is held open, so they reach no flop that captures them. They are asynchronous inputs here,
# bounded to one shift period. The scan shift simulation drives them at random and passes.
set functional_inputs [get_ports {hdr*_valid hdr*_desc[*] vc*_occupancy[*] vc*_stall[*]}]
set_max_delay $shift_period -from $functional_inputs
set_false_path -hold -from $functional_inputs

# rst_n and reg_rst_n are asynchronous and enter through two-flop synchronizers,
# so only their delay to the first stage is bounded, to one test clock period
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $test_clk_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
