# CLOCKS
set period [dict get {func 943 shift 10000} $mode]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift is timed with the enable held at 1, the functional mode with it at 0.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set data_inputs [all_inputs -no_clocks]
# Abstract views are written without a driving cell, which would otherwise be counted into every arc.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -min 0 [all_outputs]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max [expr {0.4 * $period}] $data_inputs
    set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
} else {
    # Spine stage flops in the band below the engine pins launch every wr_* bit and the reset:
    # clock to Q of about 60 ps and up to 215 um of buffered spine and drop wiring. The placed top
    # delivers them by 549 ps at SS, the reset by 613 ps.
    set_input_delay {*}$outside -max 560 [get_ports {wr_*}]
    set_input_delay {*}$outside -max 620 [get_ports core_reset]
    # rec_ready is the merge node's grant, which waits for rec_valid of this engine and of the
    # upstream node: rec_valid out by 350 ps, 100 um to the gap, the grant and 100 um back.
    set_input_delay {*}$outside -max 613 [get_ports rec_ready]
    set_output_delay {*}$outside -max 566 [get_ports {rec_valid rec_data*}]
    # buffer_free goes to a pipeline flop in the gap, one hop of wiring.
    set_output_delay {*}$outside -max 300 [get_ports buffer_free]
    set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_in*}]
    set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out*}]
}
