LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(abspath $(LEVEL_DIR)/../..)
export LIB_FLOW_DIR := $(REPO_DIR)/flow/lib

export DESIGN_NAME = trc_top
export PLATFORM = asap7

include $(LIB_FLOW_DIR)/asap7.mk

# The slice comes from its Liberty view alone. Its RTL would give synthesis the HH_ENTRIES
# parameter, which the view lacks, and the hierarchy check would stop.
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv $(REPO_DIR)/rtl/top/*.sv))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FLOW_SDC_FILE = $(LEVEL_DIR)/flow.sdc
export FUNC_SDC_FILE = $(REPO_DIR)/sdc/trc_top_func.sdc

# macros, the slice from its views and the record and log SRAMs from the platform
SLICE_VIEWS ?= $(REPO_DIR)/build/trc_slice/views
export SLICE_LEF = $(SLICE_VIEWS)/trc_slice.lef
RAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
RAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(RAM_LEFS)
# the regfile's view lets rtl/common/sketch_ram.sv elaborate, although only the slice uses it
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/trc_slice_slow.lib $(RAM_LIBS) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/trc_slice_slow.lib $(RAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/trc_slice_fast.lib $(RAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*
# the slice's own layout, merged into the top's GDS once the slice is routed
SLICE_GDS ?= $(REPO_DIR)/build/trc_slice/final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^set clk_period //p' $(FUNC_SDC_FILE))

# floorplan on 8 by 3 bump pitches
export DIE_AREA = 0 0 400 150
export CORE_AREA = 1.08 1.08 398.898 148.77
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/scan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(LEVEL_DIR)/revision.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pads.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/spares.tcl

# clock tree
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SLICE_LATENCY = $(SLICE_VIEWS)/trc_slice_latency_fast.txt
export SHIFT_HOLD_TCL = $(LEVEL_DIR)/shift_hold.tcl
export SHIFT_SDC_FILE = $(REPO_DIR)/sdc/trc_top_shift.sdc
# At the platform's 15 ps of hold margin the top's hold buffers came to 10% of its cell area,
# over the specification's 8%.
export HOLD_SLACK_MARGIN = 10
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl

export ECO_TCL = $(LIB_FLOW_DIR)/eco.tcl
# the ECO's incremental global route keeps the slice strips closed, as the route stage did
export ECO_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl
export ECO_BUFFER = BUFx4_ASAP7_75t_L
export ECO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export ECO_MAX_SLEW = 280
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_R
# Every signal net is routed again after the repairs. On trc_top-21 the reroute of the nets near
# the 480 changed cells held three shorts on M4 to M6 from its fifth iteration on, and a trial
# that kept the unchanged clock nets' wires held six against the east edge of slice 3; with
# every net routed again the first round ended with no violation after about 15 minutes of
# detailed route.
export ECO_REROUTE_ALL = 1
# the slices' data inputs over 34 ps after repair get a repeater beside the pin, 15% under the
# 40 ps of the slices' views
export ECO_BLOCK_INPUT_SLEW = trc_slice 34
# setup repair on the routed database, to this margin over the flow's constraints
export ECO_SETUP_MARGIN = 5
# Port registers clocked more than 3.5% of the period before the clock's mean at SS get a clock
# buffer, and those more than 4.6% after it move up their branch (the specification allows 5%
# either way). The first ECO round reads the routed database, whose mean comes about 25 ps
# before the final one; in the trial ECO on a copy of trc_top-17's build, root-flag registers
# that it read 41.7 ps early and left in place were 45.1 ps early at sign-off. At 4% after
# the mean, trc_top-17's first round moved 46 export registers 40 to 42 ps late onto their
# tree's root net, which then broke the clock slew limit at TT; at 4.6% only two record-FIFO
# slot registers, 56 and 59 ps late, move.
export ECO_PORT_SKEW = 0.035 0.046

# M8 and M9 carry only the grid and have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
# The final report's drop analysis stopped with signal 11 in the power activity, so it is
# left out here and the drop is judged at sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# the level's own variables for the stage digest
# the level's own variables for every stage's digest; those of the tree stage alone are
# named in the Makefile (stage_variables.cts.trc_top)
export LEVEL_VARIABLES = SLICE_LEF FUNC_SDC_FILE FLOW_SDC_FILE LIB_FLOW_DIR
