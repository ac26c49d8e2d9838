source $::env(FLOW_DIR)/util.tcl

# Each timing view is written in a session with its corner alone, because with several loaded
# every view takes the slow clock to output. The parasitics are read before the constraints, so
# the port delays count from the mean clock arrival of the routed tree, and the constraints are
# read without the driving cell, which would otherwise be counted into every arc.
set corner $::env(CORNER)
set timing_views 1
set ::clock_tree_built 1
read_views $corner
read_db $out/final.odb
read_spef $out/final.spef
read_constraints $constraints
write_timing_model -library_name ${top_module}_$corner $out/${top_module}_$corner.lib

# MEAN CLOCK ARRIVAL
# The mean arrival over the registers and macros of clk_core, which the top's tree aims its own
# registers at, since these flops are most of the hierarchy's sinks.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set clock_file [open $out/${top_module}_$corner.clock w]
puts $clock_file [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $clock_file

if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
}
