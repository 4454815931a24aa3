source $::env(LIB_FLOW_DIR)/macro_clocks.tcl
disconnect_macro_clocks
