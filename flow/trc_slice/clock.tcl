source $::env(LIB_FLOW_DIR)/macro_clocks.tcl
disconnect_macro_clocks

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 at 19 ohm/um, so the
# platform figure would oversize it and overstate insertion delay.
set_wire_rc -clock -layer M5
