# SYNTHESIS
set top_module prefilter
set vt_flavors {L SL}
set abc_delay_ps 943
set blackbox_modules {engine}

# VIEWS
set constraints constraints/prefilter_func.sdc
# The routed engine's views by default. ENGINE_DIR may name the placed views (build/engine/placed)
# to start the top before the engine is routed.
set engine_dir [file join [file dirname $::env(OUT_DIR)] engine]
if {[info exists ::env(ENGINE_DIR)] && $::env(ENGINE_DIR) ne ""} {
    set engine_dir $::env(ENGINE_DIR)
}
set block_views [list $engine_dir/engine.lef $engine_dir/engine_ss.lib $engine_dir/engine_ff.lib]

# FLOORPLAN
set aspect_ratio 4.0
set spine_channel 12.0
set spine_rows 20                  ;# band along the middle of the spine channel
set column_gap 12.0
set columns 4
set margin_y 10.8                 ;# south and north of the engine rows, 40 rows and 225 M4 tracks
set core_inset_y 0.54
set core_inset_x 2.16             ;# four times the y inset, so the core keeps the die's 4:1
set block_halo 1.0
set engine_pattern {g_engine\[(\d+)\]\.u_engine}
# Flops placed in the band under their column's engine pins
# The stage's own registers only, since the dispatcher's output flops take the names of stage 0's inputs
set spine_pattern {g_column\[(\d+)\]\.u_spine_stage\.([a-z_]+_out|row_reset_n|free_west)}
# Flops that close fr_ready, placed beside its pin, with the core side of the configuration handshake
# that sets config_held and takes the configuration words
set ready_gate_pattern {^(core_reset_n_sync|config_held|u_config_crossing\.(u_request_sync\.first_stage|request_seen|acknowledge)|core_(spares|enable)\[\d+\])\$}
set ready_gate_count 21
# First stages of the core reset synchronizers, placed beside rst_core_n
set reset_stage_pattern {^u_(core|output)_reset_sync\.first_stage\$}
set reset_stage_count 2
set edge_pin_layer M4
set south_pin_layer M5
set pin_pitch 0.48

# POWER
set supply_layers {M8 M9}

# PLACEMENT
set signal_layers M2-M7
set place_density 0.60
set max_displacement {100 60}      ;# um
set gathered_groups {}
# clock domain, first chain and number of chains
set scan_chains {clk_core 16 1 clk_ring 17 1}
# reset ports with their asserted values, and the edges that reset is held for
set reset_ports {rst_core_n 0 rst_ring_n 0}
set reset_edges 8
# inputs at rest while the block idles after reset
set idle_ports {fr_valid 0 ring_in_valid 0}

# CLOCK TREE
# Clock nets between buffers route on M5 to M7, whose wires have a third to a half of M4's
# resistance, and are estimated on M6.
set top_clock_layers M5-M7
set top_clock_estimate_layer M6
set trunk_buffer BUFx16f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set pad_rounds 4
set tap_split_size 400             ;# flops, above which a group is split at the channel

# ROUTING
set top_route_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1}
set top_congestion_iterations 40
set top_critical_nets 50           ;# percent of nets, by slack, that the router takes first
set top_setup_passes 20
set top_max_wire_length 100        ;# um, for the repair at global route
set top_route_iterations 8

# ROUTE TRIM
# The back end also loads the RVT cells, for hold fixes by threshold swap after routing. Synthesis,
# repair and the tree never use them.
if {[info commands read_db] ne ""} {
    lappend vt_flavors R
    lappend dont_use_cells *_ASAP7_75t_R
}
