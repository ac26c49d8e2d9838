# SYNTHESIS
set top_module engine
set vt_flavors {L SL}
set abc_delay_ps 943
set blackbox_modules {}

# VIEWS
set constraints constraints/engine_func.sdc
set block_views {}

# FLOORPLAN
set utilization 0.48
set aspect_ratio 2.0
set margin_y 2.16                 ;# 8 rows and 45 M4 tracks
set margin_x 4.32
set macro_halo 1.0
set macro_channel_min 14.0
# bitmap_ram instances by buffer and slice; buffer 0 is the A macro of each slice
set macro_pattern {buffers\[(\d)\]\.slices\[(\d)\]}
set pin_layer M5
set control_pin_pitch 0.192
set data_pin_pitch_max 0.576

# POWER
set supply_pin_layer M6

# PLACEMENT
set signal_layers M2-M6
set place_density 0.60
set max_displacement {50 30}      ;# um
set gathered_groups {}
# clock domain, first chain and number of chains
set scan_chains {clk_core 0 2}
# reset ports with their asserted values, and the edges that reset is held for
set reset_ports {core_reset 1}
set reset_edges 8
# inputs at rest while the block idles after reset
set idle_ports {wr_valid 0 wr_close 0}
