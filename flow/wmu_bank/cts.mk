# Clock tree
# One LVT BUFx12 throughout, with clock wires estimated on M5 (layers.tcl). Run 006 reached the
# registers at 291 ps at SS with BUFx4, BUFx8 and BUFx12 mixed.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# The macros' clock pins leave the tree builder's macro tree and join their launching registers'
# leaf nets after it, so that their 55 ps hold is met without buffers.
export PRE_CTS_TCL = $(BANK_FLOW)/cts_pre.tcl

# Timing repair waits for POST_CTS_TCL, which reads the constraints again so that the port budgets
# count from the built tree. SDC_FILE is unset by then, so the path goes under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/cts_post.tcl
export BANK_SDC = $(SDC_FILE)

# Hold margin in ps. At 6 ps, run 006 put 8.9% of the cell area into hold buffers. Note that flat
# timing can read hold inside a block 4 to 6 ps worse than the block alone, more than this margin.
export HOLD_SLACK_MARGIN = 2
