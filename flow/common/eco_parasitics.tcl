# Extracted parasitics of a routed level for the ECO, in a session of their own
# extract_parasitics rewrites the wires that it reads and drops the router's patches (run 064's
# bank: 72,072 RECT patches in its DEF before and 1,972 after). The ECO routes its new nets among
# the old ones, so it must read the database untouched. Extracted in its own session, the patched
# wires stay as the router left them.
read_db $::env(RESULTS_DIR)/../base/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
