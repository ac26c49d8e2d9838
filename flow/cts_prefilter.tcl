source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/backend_prefilter.tcl
load_stage place_detail
set_routing_layers -signal $signal_layers -clock $top_clock_layers
set_wire_rc -clock -layer $top_clock_estimate_layer

# SCAN OUTPUT PLACEHOLDERS
# Stitching moved scan_out[16] and scan_out[17] to the last flops of the top's chains. The ties
# that drove them before are left on nets of the ports' names and are removed with their buffers.
set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_out* [$net getName]] && ![llength [$net getBTerms]]} {
        incr removed [remove_unloaded $net]
    }
}
puts "Scan output placeholders removed: $removed cells"

# SCAN ENABLE
# The constraints hold scan_en constant, which hides its fanout from repair_design. Only the
# enable's nets are repaired here, because buffers that repair drops over the engines end up in
# the gaps far from the channel. The other nets are repaired on the global routes. Repaired to the
# limit on placement estimates, one net of 54 scan enable pins in column 0 came out at 325 ps at
# SS and 357 ps at FF at sign-off on pass 5, so the tree keeps a margin and short nets.
set held_nets [get_nets -filter "name !~ scan_en*" *]
set_dont_touch $held_nets
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 30 -max_wire_length 100
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $held_nets
move_cells_off_blocks
detailed_placement -max_displacement $max_displacement

# FLOORPLAN GEOMETRY
# Columns, gaps and end zones are read from the placed engines.
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns_x {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns_x [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    if {[$inst getOrient] eq "MX"} {
        set lower_bottom [ord::dbu_to_microns [$box yMin]]
        set lower_top [ord::dbu_to_microns [$box yMax]]
    } else {
        set upper_bottom [ord::dbu_to_microns [$box yMin]]
        set upper_top [ord::dbu_to_microns [$box yMax]]
    }
}
set columns_x [lsort -real -index 0 -unique $columns_x]
set west_edge [ord::dbu_to_microns [$core xMin]]
set east_edge [ord::dbu_to_microns [$core xMax]]
set stops [list [expr {($west_edge + [lindex $columns_x 0 0]) / 2}]]
for {set column 0} {$column < [llength $columns_x]} {incr column} {
    lassign [lindex $columns_x $column] low high
    lappend stops [expr {($low + $high) / 2}]
    if {$column + 1 < [llength $columns_x]} {
        lappend stops [expr {($high + [lindex $columns_x $column+1 0]) / 2}]
    }
}
lappend stops [expr {([lindex $columns_x end 1] + $east_edge) / 2}]

# SINKS
# Every clk_core sink leaves the port net here and is taken up again below.
set clock_net [get_port_net clk_core]
set sinks [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
foreach pin $sinks {
    [sta::sta_to_db_pin $pin] disconnect
}

# TRUNK
# The trunk runs along the band in the middle of the spine channel as an H-tree: a root under the
# middle gap, fed from the clock pin below it, drives a buffer under each outer gap, and each of
# these drives the buffers under the middle of its two columns and under its end zone. Every
# column's engines then sit three buffers from the pin.
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set clock_pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_y [expr {($lower_top + $upper_bottom) / 2}]
proc nearest_stop {x {step 1}} {
    global stops
    set best 0
    for {set stop 0} {$stop < [llength $stops]} {incr stop $step} {
        if {abs([lindex $stops $stop] - $x) < abs([lindex $stops $best] - $x)} { set best $stop }
    }
    return $best
}
proc column_of {x} {
    global columns_x
    for {set column 0} {$column < [llength $columns_x]} {incr column} {
        if {$x >= [lindex $columns_x $column 0] && $x <= [lindex $columns_x $column 1]} { return $column }
    }
    error "no column at $x um"
}
proc place_at {x y} {
    return [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
proc trunk_stop {stop input_net} {
    global trunk_buffer trunk_y stop_nets stops
    set buffer [make_clock_buffer $trunk_buffer clock_trunk_$stop {*}[place_at [lindex $stops $stop] $trunk_y] $input_net]
    dict set stop_nets $stop [[$buffer findITerm Y] getNet]
}
set root [nearest_stop $clock_pin_x 2]
if {$root != 4 || [llength $stops] != 9} {
    error "the trunk expects four columns and the clock pin under the middle gap"
}
# A leg longer than a column width gets a repeater at its middle. Unbuffered, the 210 um legs
# from the root took about 130 ps of M6 wire at SS after routing.
set longest_leg 150.0
set stop_nets {}
trunk_stop $root $clock_net
foreach {stop parent} {2 4 6 4 1 2 3 2 0 2 5 6 7 6 8 6} {
    set input_net [dict get $stop_nets $parent]
    set from [lindex $stops $parent]
    set to [lindex $stops $stop]
    if {abs($to - $from) > $longest_leg} {
        set repeater [make_clock_buffer $trunk_buffer clock_trunk_${stop}_repeater \
            {*}[place_at [expr {($from + $to) / 2}] $trunk_y] $input_net]
        set input_net [[$repeater findITerm Y] getNet]
    }
    trunk_stop $stop $input_net
}

# ENGINE PINS
# Both engine clock pins of a column hang from the stop under its middle, a few um below and
# above it. A driver of their own would add a buffer's delay for no gain in skew.
set engine_clock_pins {}
foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set pin_x [ord::dbu_to_microns [lindex [pin_center $iterm] 0]]
    $iterm connect [dict get $stop_nets [expr {2 * [column_of $pin_x] + 1}]]
    lappend engine_clock_pins $pin
}
puts "Engine clock pins: [llength $engine_clock_pins]"

# TAPS
# The flops of the band form a group by their nearest stop. Those of each end zone and gap, and
# those of the margins by the nearest of these, form groups by the stop under that gap or zone.
# A group hangs from its stop by a head buffer, a delay chain and a tap buffer at its centre,
# which roots a tree of its own.
set taps {}
foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [pin_center $iterm] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$y > $lower_top && $y < $upper_bottom} {
        set tap band_[nearest_stop $x]
    } elseif {$y < $lower_bottom} {
        set tap south_[nearest_stop $x 2]
    } elseif {$y > $upper_top} {
        set tap north_[nearest_stop $x 2]
    } else {
        set tap riser_[nearest_stop $x 2]
    }
    dict lappend taps $tap $pin
}

# A large group is split at the channel, so that its tree is a level shallower.
dict for {tap pins} $taps {
    if {[llength $pins] <= $tap_split_size} continue
    dict unset taps $tap
    foreach pin $pins {
        set y [ord::dbu_to_microns [lindex [pin_center [sta::sta_to_db_pin $pin]] 1]]
        dict lappend taps ${tap}_[expr {$y < ($lower_top + $upper_bottom) / 2 ? "lower" : "upper"}] $pin
    }
}
set chains {}
set tap_nets {}
dict for {tap pins} $taps {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_center [sta::sta_to_db_pin $pin]] sink_x sink_y
        set x [expr {$x + double($sink_x) / [llength $pins]}]
        set y [expr {$y + double($sink_y) / [llength $pins]}]
    }
    set stop [lindex [split $tap _] 1]
    set head [make_clock_buffer $trunk_buffer clock_riser_$tap {*}[place_at [lindex $stops $stop] $trunk_y] \
        [dict get $stop_nets $stop]]
    set middle [make_clock_buffer $pad_buffer clock_pad_${tap}_0 $x $y [[$head findITerm Y] getNet]]
    set tail [make_clock_buffer $pad_buffer clock_tap_$tap $x $y [[$middle findITerm Y] getNet]]
    foreach pin $pins {
        [sta::sta_to_db_pin $pin] connect [[$tail findITerm Y] getNet]
    }
    dict set chains $tap [list $x $y $head [list $middle] $tail]
    lappend tap_nets clock_tap_$tap
    puts [format "Tap %s: %d flops at %.1f, %.1f um" $tap [llength $pins] [ord::dbu_to_microns [expr {int($x)}]] \
        [ord::dbu_to_microns [expr {int($y)}]]]
}

# CLOCK TREES
# The builder takes the engines and the spine channel for one obstruction and would push the
# gaps' buffers out to the margins, so obstructions are left to move_cells_off_blocks. Its root
# nets get no spacing rule, because the global router drops such rules one net at a time, ten
# iterations each, while the overflow at the engine pins stays.
clock_tree_synthesis -clk_nets [concat $tap_nets clk_ring] -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -no_obstruction_aware \
    -apply_ndr none
move_cells_off_blocks
detailed_placement -max_displacement $max_displacement

# DELAY CHAINS
# The engines' flops are clocked their own insertion after the pins, so every group of top flops
# is brought to the engine pins' mean arrival plus the engines' mean register arrival at SS, which
# is the hierarchy's mean clock arrival that the port budgets count from, or to the latest group
# where that is later still. Each round sets the chain lengths from the last estimate.
set engine_insertion [engine_mean_latency]
set pad_count 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_arrival $engine_clock_pins] + $engine_insertion}]
    set arrivals {}
    dict for {tap chain} $chains {
        dict set arrivals $tap [mean_arrival [dict get $taps $tap]]
        if {[llength [lindex $chain 3]] == 1} {
            set target [expr {max($target, [dict get $arrivals $tap])}]
        }
    }
    set changed 0
    dict for {tap chain} $chains {
        lassign $chain x y head middle tail
        set arrival [dict get $arrivals $tap]
        set first [get_pins [[lindex $middle 0] getName]/A]
        set last [get_pins [$tail getName]/A]
        set stage_delay [expr {([mean_arrival $last] - [mean_arrival $first]) / [llength $middle]}]
        set length [expr {max(1, [llength $middle] + round(($target - $arrival) / $stage_delay))}]
        puts [format "Round %d, tap %s: %.1f ps against %.1f ps, chain %d to %d" $round $tap $arrival $target \
            [llength $middle] $length]
        set head_net [[$head findITerm Y] getNet]
        while {[llength $middle] < $length} {
            set buffer [make_clock_buffer $pad_buffer clock_pad_[incr pad_count] $x $y $head_net]
            set next [[lindex $middle 0] findITerm A]
            $next disconnect
            $next connect [[$buffer findITerm Y] getNet]
            set middle [linsert $middle 0 $buffer]
            incr changed
        }
        while {[llength $middle] > $length} {
            set middle [lassign $middle buffer]
            set buffer_net [[$buffer findITerm Y] getNet]
            set next [[lindex $middle 0] findITerm A]
            $next disconnect
            $next connect $head_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            incr changed
        }
        dict set chains $tap [list $x $y $head $middle $tail]
    }
    if {!$changed} break
}
move_cells_off_blocks
detailed_placement -max_displacement $max_displacement

# TIMING REPAIR
# The port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree exists.
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement
report_clock_tree cts_built
report_engine_clocks cts_built
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
move_cells_off_blocks
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_tree cts
report_engine_clocks cts
report_route_timing cts
save_stage cts
