# Bank partition of the write-merge unit in ASAP7
export PLATFORM = asap7
export DESIGN_NAME = wmu_bank
export DESIGN_NICKNAME = wmu_bank

BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(BANK_FLOW)/../..)

# Sources
export SYNTH_HDL_FRONTEND = slang
include $(BANK_FLOW)/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(BANK_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/wmu_bank/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. DFFHQx4 goes on DONT_USE_CELLS from
# make's command line (mk/flow.mk), because the platform overwrites the variable.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833.3

# Corners
# Repair sees both corners, each with the macro's one view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BANK_FLOW)/layers.tcl

# Stage reports: flow/common/report_place.tcl reads the placed bank, so the stock ones are skipped.
export SKIP_REPORT_METRICS = 1

include $(BANK_FLOW)/floorplan.mk
include $(BANK_FLOW)/place.mk
include $(BANK_FLOW)/cts.mk
include $(BANK_FLOW)/route.mk
