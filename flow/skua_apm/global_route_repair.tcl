# repair at global route
# the flow's own hold pass at this stage ran for over 40 minutes on 2,000 endpoints and had not ended,
# so setup is repaired in full here and then hold, with no margin, in one call. the route guides are
# written again afterwards, because the flow writes them ahead of this hook.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper -setup
repair_timing -hold -hold_margin 0 -max_iterations 800 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

report_tns
report_wns
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
