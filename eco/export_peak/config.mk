# The ECO's synthesis takes the released top's settings and only the patched RTL
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../../flow/trc_top/config.mk

ECO_SOURCE ?= $(REPO_DIR)/build/trc_top_export_peak/source
export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/top/*.sv))

# setup repair of the ECO's own cells before routing, to this slack in ps on the placement
# estimate, which read the new read-multiplexer paths 32 ps better than the first routed patch
export ECO_PEAK_SETUP_MARGIN = 70
