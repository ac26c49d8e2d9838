source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
set ::clock_tree_built 1
load_stage cts
add_macro_hold_margin
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_route_timing route_global_initial

# REPAIR
# Slews and loads first, then setup at SS and hold at FF on the routed estimates. The cells that
# move are legalized and only their nets are routed again.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_global.congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree route_global
report_route_timing route_global
save_stage route_global
