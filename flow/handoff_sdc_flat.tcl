source $::env(FLOW_DIR)/platform.tcl

# The top's hand-off SDC is written from the whole hierarchy, both levels' netlists and
# parasitics, since chip integration times the block as one. The port budgets then count from the
# register nearest the mean clock arrival over every sink, engine flops included.
# One corner a session, as in the flat timing runs: the SDC is written at SS, where setup is
# judged, and TT and FF sessions give their mean arrivals only. Parasitics read for a named corner
# of a multi-corner session are not applied by this sta, so no session defines corners.
set mode $::env(MODE)
set corner $::env(CORNER)

# VIEWS
foreach library [liberty_files [string toupper $corner] {L R SL}] {
    read_liberty $library
}
read_liberty $macro_lib
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(PREFILTER_NETLIST)
link_design prefilter

set engines [get_cells -filter "ref_name == engine" *]
if {[llength $engines] != 8} {
    error "[llength $engines] engine instances linked, 8 expected"
}

# PARASITICS
# A reader warning means a dropped node, so it stops the run. The joined nets through the engine
# pins go last.
proc read_parasitics {args} {
    sta::redirect_string_begin
    read_spef {*}$args
    set messages [string trim [sta::redirect_string_end]]
    if {$messages ne ""} {
        puts $messages
        error "warnings reading [lindex $args end]"
    }
}

read_parasitics $::env(PREFILTER_SPEF)
foreach engine $engines {
    read_parasitics -path [get_full_name $engine] $::env(ENGINE_SPEF)
}
read_parasitics $::env(JOINED_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 unannotated drivers} $annotation]} {
    error "parasitics incomplete: [string trim $annotation]"
}

# CONSTRAINTS
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/prefilter_$mode.sdc
set messages [string trim [sta::redirect_string_end]]
if {[regexp {Warning} $messages]} {
    error "warnings in constraints/prefilter_$mode.sdc:\n$messages"
}

foreach clock {clk_core clk_ring} {
    puts [format "FIGURE mean_clock_arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
foreach {name pin} [array get ::clock_arrival::chosen] {
    puts "reference pin [lindex [split $name ,] 0]: [get_full_name $pin]"
}

file mkdir [file dirname $::env(OUT)]
write_sdc -no_timestamp $::env(OUT)
