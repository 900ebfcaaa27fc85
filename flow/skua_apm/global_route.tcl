# wire parasitics correlated to the extraction, for the stage's estimates and repair
source $::env(BLOCK_DIR)/rc.tcl

# upper layer capacity
# every east-west net across the macro band runs over the macros on M6, the only horizontal layer
# the macros leave open, and that is where global routing overflowed. M6 and M7 carry no pins there,
# so they keep nearly all their tracks, against the platform's 25% reserve.
set_global_routing_layer_adjustment M6-M7 0.05
