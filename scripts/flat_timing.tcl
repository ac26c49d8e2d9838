source $::env(FLOW_DIR)/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set clock_tree [expr {$::env(CLOCKS) eq "propagated"}]

# VIEWS
# One corner a run, so that no clock latency or clock-to-output mixes two corners.
foreach library [liberty_files $corner {L R SL}] {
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
# Each engine copy gets the engine's own parasitics under its instance path. A warning of the
# reader means a node that was dropped, so it stops the run.
proc read_parasitics {args} {
    sta::redirect_string_begin
    read_spef {*}$args
    set messages [string trim [sta::redirect_string_end]]
    if {$messages ne ""} {
        puts $messages
        error "warnings reading [lindex $args end]"
    }
}

set parasitics [expr {$::env(PREFILTER_SPEF) ne "" || $::env(ENGINE_SPEF) ne ""}]
if {$parasitics} {
    read_parasitics $::env(PREFILTER_SPEF)
    foreach engine $engines {
        read_parasitics -path [get_full_name $engine] $::env(ENGINE_SPEF)
    }
}

# CONSTRAINTS
if {$clock_tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# The output loads set by the constraints are timed wrongly on annotated nets until their
# parasitics are read once more. Only top nets reach the ports.
if {$parasitics} {
    read_parasitics $::env(PREFILTER_SPEF)
}

# ENGINE BOUNDARY
# The second read of the top parasitics leaves every net through an engine pin without the
# engine's side, and the cells beyond the pin are then timed without its wire. The joined file
# holds those nets whole, with each engine copy's side under its instance path, so it goes last.
if {$::env(JOINED_SPEF) ne ""} {
    read_parasitics $::env(JOINED_SPEF)
    set engine_names [lmap engine $engines {get_full_name $engine}]
    set joined_pins 0
    set spef [open $::env(JOINED_SPEF)]
    while {[gets $spef line] >= 0} {
        if {[regexp {^\d+ (\S+):\S+ \S+$} $line -> instance]
            && [string map {\\ {}} $instance] in $engine_names} {
            incr joined_pins
        }
    }
    close $spef
    set spef [open $::env(PREFILTER_SPEF)]
    set engine_pins [regexp -all -line {^\*I \S+ \S+ \*D engine$} [read $spef]]
    close $spef
    puts "engine pins: $engine_pins in the top parasitics, $joined_pins joined"
    if {$joined_pins != $engine_pins} {
        error "$joined_pins engine pins joined of $engine_pins"
    }
}
if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    puts -nonewline $annotation
    if {![regexp {Found 0 unannotated drivers.\s+Found 0 partially unannotated drivers.} $annotation]} {
        error "drivers without parasitics or with loads outside their network"
    }
}

set report [open $::env(OUT) w]
proc figure {name value} {
    global report
    puts $report [format "FIGURE %s %.1f" $name $value]
    puts [format "FIGURE %s %.1f" $name $value]
}
proc verdict {test passed text} {
    global report
    set line "[expr {$passed ? {PASS} : {FAIL}}] $test: $text"
    puts $report $line
    puts $line
}

# SLACK
# Setup is judged at the slow corner and hold at the fast one, in both modes.
set side [dict get {SS max FF min TT {}} $corner]
if {$side ne ""} {
    set check [dict get {max setup min hold} $side]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    figure ${check}_wns_${mode}_${corner}_ps $worst
    figure ${check}_tns_${mode}_${corner}_ps $total
    verdict timing [expr {$worst >= 0}] "$check WNS [format %.1f $worst] ps in $mode at $corner"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 \
        -fields {slew capacitance fanout} > [file rootname $::env(OUT)].paths

    # The worst path through each functional port group, whose budgets count from the hierarchy's
    # mean clock arrival in this run
    if {$mode eq "func"} {
        set port_paths [open [file rootname $::env(OUT)].ports w]
        foreach {direction ports} {from {fr_valid fr_data* fr_row* fr_first fr_last fr_tag*} to fr_ready
                from res_ready to {res_valid res_data*}} {
            set path [lindex [find_timing_paths -path_delay $side -$direction [get_ports $ports]] 0]
            if {$path eq ""} {
                error "no $check path $direction $ports"
            }
            puts $port_paths [format "%s %s %s: %.1f ps, %s to %s" $check $direction [lindex $ports 0] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        close $port_paths
    }
}

# CLOCK TREE
proc instance_of {pin} {
    return [string range $pin 0 [string last / $pin]-1]
}

# clk_core arrivals at every register and macro clock pin of both levels. Before the tree is
# built the clock is propagated through the placed netlist as it stands.
if {$mode eq "func"} {
    if {!$clock_tree} {
        set_propagated_clock [all_clocks]
    }
    set sinks [all_registers -clock [get_clocks clk_core] -clock_pins]
    set latest 0.0
    set earliest 1e30
    set last_sink ""
    set first_sink ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set sink [get_full_name $pin]
        set sink_arrival([instance_of $sink]) [list $sink $arrival]
        if {$arrival > $latest} {
            set latest $arrival
            set last_sink $sink
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set first_sink $sink
        }
    }
    set macros [llength [get_cells -hierarchical -filter "ref_name == $macro_name"]]
    set macro_sinks [llength [lsearch -all -glob [lmap pin $sinks {get_full_name $pin}] */clk]]
    if {[llength $sinks] == 0 || $macro_sinks != $macros} {
        error "[llength $sinks] clk_core sinks, of which $macro_sinks of $macros macro clock pins"
    }
    set spread [expr {$latest - $earliest}]
    puts "clk_core sinks: [llength $sinks], $macro_sinks of them macro clock pins"
    puts "latest arrival at $last_sink, earliest at $first_sink"

    # The worst setup path to every register and macro data pin pairs a launch and a capture
    # clock pin. Clock gate enables and ports have no clock pin among the sinks, so they drop out.
    set pair_skew 0.0
    set pairs 0
    set paths [find_timing_paths -path_delay max -from [get_clocks clk_core] -to [get_clocks clk_core] \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set launch [instance_of [get_full_name [get_property $path startpoint]]]
        set capture [instance_of [get_full_name [get_property $path endpoint]]]
        if {![$path is_check] || ![info exists sink_arrival($launch)] || ![info exists sink_arrival($capture)]} {
            continue
        }
        lassign $sink_arrival($launch) launch_pin launch_arrival
        lassign $sink_arrival($capture) capture_pin capture_arrival
        set skew [expr {$capture_arrival - $launch_arrival}]
        if {abs($skew) >= abs($pair_skew)} {
            set pair_skew $skew
            set worst_pair "$launch_pin to $capture_pin"
        }
        incr pairs
    }
    if {$pairs == 0} {
        error "no register to register path on clk_core"
    }
    puts "related pairs: $pairs of [llength $paths] endpoints"
    puts "worst related pair: $worst_pair, capture clock [format %+.1f $pair_skew] ps against launch"
    set pair_skew [expr {abs($pair_skew)}]
    figure clock_insertion_${corner}_ps $latest
    figure clock_spread_${corner}_ps $spread
    figure clock_skew_${corner}_ps $pair_skew
    verdict clock [expr {$latest < 595}] "insertion [format %.1f $latest] ps at $corner, under 595"
    verdict clock [expr {$spread < 100}] "spread [format %.1f $spread] ps over all sinks at $corner, under 100"
    verdict clock [expr {$pair_skew < 100}] "skew [format %.1f $pair_skew] ps between related sinks at $corner, under 100 ($worst_pair)"
    report_clock_skew -setup -digits 1 > [file rootname $::env(OUT)].skew
    report_clock_skew -hold -digits 1 >> [file rootname $::env(OUT)].skew
}

puts $report "DONE"
close $report
