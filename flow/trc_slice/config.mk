LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(LEVEL_DIR)/../..)
export LIB_FLOW_DIR := $(REPO_DIR)/flow/lib

export DESIGN_NAME = trc_slice
export PLATFORM = asap7

include $(LIB_FLOW_DIR)/asap7.mk

# sources and macros
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv $(REPO_DIR)/rtl/slice/*.sv))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FLOW_SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FUNC_SDC_FILE = $(REPO_DIR)/sdc/trc_slice_func.sdc
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^set clk_period //p' $(FUNC_SDC_FILE))

# floorplan
export MAX_ROUTING_LAYER = M6
export CORE_UTILIZATION_TARGET = 56
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_TAPCELL_TCL = $(LEVEL_DIR)/keepout.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# The flow's two-corner session reads slews about 7% below sign-off's at FF, so repairs aim
# 10% under the libraries' limit.
export SLEW_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(LIB_FLOW_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LIB_FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# repairs after routing
export ECO_TCL = $(LIB_FLOW_DIR)/eco.tcl
export ECO_BUFFER = BUFx4_ASAP7_75t_L
export ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export ECO_MAX_SLEW = 280
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
export ECO_REROUTE_ALL = 1

# timing views: every data input is held to 40 ps of slew at the top (specification, section
# Boundary input slew)
export VIEWS_INPUT_SLEW = 40

# the level's own variables, for the stage digests
export LEVEL_VARIABLES = FLOW_SDC_FILE FUNC_SDC_FILE CORE_UTILIZATION_TARGET LIB_FLOW_DIR MACRO_CLOCK_BUFFER
