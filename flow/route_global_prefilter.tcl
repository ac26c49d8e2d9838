source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/backend_prefilter.tcl
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $top_clock_layers
set_wire_rc -clock -layer $top_clock_estimate_layer

# GLOBAL ROUTE
# With five congestion iterations, five nets from the band to the south margin stayed across an
# engine on M3 (860 overflow), and the detailed router left 12 markers on two of them. Forty
# iterations took them round through the gaps, with no overflow.
foreach {layer adjustment} $top_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# No net crosses an engine. Counting M7 over the engines, the router sent nets from the band to
# the south margin straight across them and laid them on M3 over the engines' obstructions, where
# the detailed router then dropped vias into the engines' M6 straps. M7 over the engines is taken
# out of its count.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
}
pin_access
# Left to itself the router lays long runs on M2. Routing the worst half of the nets by slack
# first took the worst slack here from -425 ps to -226 ps, for about 18 ps more clock spread.
global_route -congestion_iterations $top_congestion_iterations -allow_congestion \
    -critical_nets_percentage $top_critical_nets -congestion_report_file $out/route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_engine_clocks route_global_initial
report_route_timing route_global_initial

# REPAIR
# Slews and loads first, then setup at SS and hold at FF on the routed estimates. The setup pass
# works on the worst path only, in a bounded number of passes: over all 1,273 failing endpoints
# it ran over ten minutes without finishing its first iteration. The cells that move are legalized
# and only their nets are routed again.
# Slews are repaired to 15% under the limit. Repaired to the limit itself, long spine nets driven
# from one end by a three-fold buffer reached 336 ps at SS on the first extraction, and the route
# trim had to route them wide. The routes' estimates still read these nets too fast: on pass 9's
# first extraction 41 pins were over the limit, up to 471.7 ps at SS at the end of a 183 um net
# from a BUFx3 in the band (net5552, to g_column[0].u_spine_stage.data_out[227]), which this
# repair had left as it was. No net is left longer than the scan enable's 100 um, so that a
# wire's own delay stays small beside its driver's, whatever its layer.
repair_design -slew_margin 15 -max_wire_length $top_max_wire_length
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 0 -max_passes $top_setup_passes
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
global_route -start_incremental
move_cells_off_blocks
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion -congestion_report_file $out/route_global.congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree route_global
report_engine_clocks route_global
report_route_timing route_global
save_stage route_global
