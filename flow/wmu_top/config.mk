# Top of the write-merge unit in ASAP7, with the eight banks as hardened macros
export PLATFORM = asap7
export DESIGN_NAME = wmu_top
export DESIGN_NICKNAME = wmu_top

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(TOP_FLOW)/../..)
BANK_VIEWS := $(PROJECT_DIR)/build/views/wmu_bank

# Sources
export SYNTH_HDL_FRONTEND = slang
include $(TOP_FLOW)/sources.mk
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/,$(TOP_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/wmu_top/flow.sdc
export ADDITIONAL_LEFS = $(BANK_VIEWS)/wmu_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/wmu_bank_slow.lib

# Synthesis
# As in the bank: LVT first for flops and clock buffers, no adder map, and DFFHQx4 barred from
# make's command line (mk/flow_top.mk).
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833.3

# Corners
# Repair sees the slow and the fast corner, each with the bank's own timing view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/wmu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/wmu_bank_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layers.tcl

# Stage reports
# Once the tree is built, the input delays refer to a pin behind the clock controllers, and the
# stock reports' report_checks -from does not end there.
export SKIP_REPORT_METRICS = 1

include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/finish.mk
