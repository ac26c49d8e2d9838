# CLOCKS
# clk_core and clk_ring are unrelated. Paths between them are bounded below, crossing by crossing.
set core_period [dict get {func 943 shift 10000} $mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is timed with the enable held at 1, the functional mode with it at 0.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The engine's timing view gives its input pins no slew limit, so the cell library's own limit is
# set on the whole design. Without it, scan inputs reached engine pins at up to 455 ps at SS.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]
# Scan chain 17 holds the clk_ring flops, so its ports are timed against clk_ring.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set ring_inputs [get_ports {ring_in_valid ring_in_header ring_in_data* ring_out_ready scan_in[17]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_header ring_out_data* scan_out[17]}]
set core_inputs [get_ports [concat {fr_valid fr_data* fr_row* fr_first fr_last fr_tag* res_ready scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {fr_ready res_valid res_data*} $core_scan_out]]

set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
# The resets are asynchronous. Each reaches only the first stages of its synchronizers, where the
# bound under CROSSINGS holds it, so it is taken at the clock edge here.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$ring_outside 0 [get_ports rst_ring_n]
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
    set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
    set_input_delay {*}$ring_outside -max 4000 $ring_inputs
    set_output_delay {*}$ring_outside -max 4000 $ring_outputs
} else {
    set_input_delay {*}$core_outside -max 613 [get_ports {fr_valid fr_data* fr_row* fr_first fr_last fr_tag*}]
    set_output_delay {*}$core_outside -max 613 [get_ports fr_ready]
    set_input_delay {*}$core_outside -max 425 [get_ports res_ready]
    set_output_delay {*}$core_outside -max 425 [get_ports {res_valid res_data*}]
    set_input_delay {*}$ring_outside -max 4000 $ring_inputs
    set_output_delay {*}$ring_outside -max 4000 $ring_outputs
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports [concat scan_en $core_scan_in]]
    set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
}

# CROSSINGS
# The bound is the functional clk_core period in every mode, since the wires are the same in shift.
set crossing_bound 943

# Each synchronizer's first stage takes a level from the other clock or a reset port, which may
# change at any time. The bound of one clk_core period keeps the wire short enough for the second
# stage to resolve.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins {*.first_stage*/D}]
set_false_path -hold -to [get_pins {*.first_stage*/D}] ;# no hold between unrelated clocks

# The held configuration is written on clk_ring and read by clk_core only while the request, seen
# through a synchronizer, is high, so it is stable for at least two clk_core cycles when taken.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_config_crossing.held_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_config_crossing.held_*}] -to [get_clocks clk_core] ;# no hold between unrelated clocks

# The held counters are written at the clk_core edge that takes the request and are read on
# clk_ring only after the acknowledge has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_snapshot_crossing.held_counters*}] \
    -to [get_clocks clk_ring]
set_false_path -hold -from [get_cells {u_snapshot_crossing.held_counters*}] -to [get_clocks clk_ring] ;# no hold between unrelated clocks

# The held clear command is written on clk_ring and used by clk_core only in the cycle that takes
# the request, after the request has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_snapshot_crossing.held_clear*}] \
    -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_snapshot_crossing.held_clear*}] -to [get_clocks clk_core] ;# no hold between unrelated clocks
