source $::env(FLOW_DIR)/util.tcl

# Each timing view is written in a session with its corner alone, because with both loaded the fast
# view takes the slow clock to output. The SDC is read without its driving cell, which would
# otherwise be counted into every arc.
set corner $::env(CORNER)
set timing_views 1
load_stage place_detail $corner
estimate_parasitics -placement
file mkdir $out/placed
write_timing_model -library_name ${top_module}_$corner $out/placed/${top_module}_$corner.lib

# MEAN CLOCK ARRIVAL
# The mean arrival over the registers and macros of clk_core, which the top's tree aims its own
# registers at, since these flops are most of the hierarchy's sinks.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set clock_file [open $out/placed/${top_module}_$corner.clock w]
puts $clock_file [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $clock_file

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/placed/$top_module.lef
}
