source $::env(FLOW_DIR)/util.tcl

# The hand-off SDC of one mode, with the port delays resolved against the routed clock tree and
# every command written out plainly, so that it reads without the project's helper procedures.
# All three corners are loaded, so the reference register is the one nearest the mean arrival
# at every corner.
set ::clock_tree_built 1
set mode $::env(MODE)
set corners {ss tt ff}
read_views $corners
read_db $out/final.odb
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
read_constraints constraints/${top_module}_$mode.sdc

foreach corner $corners {
    puts [format "FIGURE mean_clock_arrival clk_core %s %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}
foreach {name pin} [array get ::clock_arrival::chosen] {
    puts "reference pin [lindex [split $name ,] 0]: [get_full_name $pin]"
}

file mkdir [file dirname $::env(OUT)]
write_sdc -no_timestamp $::env(OUT)
