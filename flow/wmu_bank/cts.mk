# Clock tree from LVT buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The macros' clock pins leave the tree builder's macro tree and join their launching registers'
# leaf nets after it, so that their 55 ps hold is met without buffers.
export PRE_CTS_TCL = $(BANK_FLOW)/cts_pre.tcl

# Timing repair waits for POST_CTS_TCL, which reads the constraints again so that the port budgets
# count from the built tree. SDC_FILE is unset by then, so the path goes under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/cts_post.tcl
export BANK_SDC = $(SDC_FILE)

# Hold inside a block reads a few ps worse in flat timing than alone
export HOLD_SLACK_MARGIN = 6
