export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# analysis corners, with each macro's Liberty in both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MIN_ROUTING_LAYER = M2

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# reports
export SKIP_REPORT_METRICS = 1
