source [file normalize $::env(FUNC_SDC_FILE)]

# scan_en is left free in the flow so that shift paths get hold repair at the functional clock
unset_case_analysis [get_ports scan_en]

# The slices' views take their arcs at an ideal input edge and hold each data input to 40 ps
# of slew, which can cost a slice's first cells about 15 to 20 ps at SS that the views do not
# show (specification, section Boundary input slew). The build therefore keeps 25 ps more
# setup on every path into a slice than sign-off asks for. A pin's uncertainty replaces the
# clock's at both edges, so hold is given its 8 ps again.
set_clock_uncertainty -setup [expr {0.03 * $clk_period + 25}] [get_pins u_slice_*/clk]
set_clock_uncertainty -hold 8 [get_pins u_slice_*/clk]
