# Upper-layer capacity for the spine
# The buses run straight along the spine on M5 and M7, where the platform's 25% reduction left the
# densest cuts over capacity (run 020). The lower layers keep it for pin access.
set_global_routing_layer_adjustment M5-M7 0.10
