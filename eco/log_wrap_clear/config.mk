# The reference synthesis of the change takes the released top's settings and only the
# patched RTL
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../../flow/trc_top/config.mk

ECO_SOURCE ?= $(REPO_DIR)/build/trc_top_log_wrap_clear/source
export VERILOG_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/top/*.sv))
