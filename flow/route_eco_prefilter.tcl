source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/backend_prefilter.tcl
set ::clock_tree_built 1
load_stage route_detail
set_routing_layers -signal $signal_layers -clock $top_clock_layers

# EXTRACTED TIMING
# The constraints keep the clock reference that they measured when the stage was loaded, as on
# pass 5 (+17.1 ps after the ECO). Passes 7 and 8 read them again here and ended at -64.7 ps, and
# pass 9 without that read at -110.2 ps, so the read was not the cause of those misses. The trim
# reads them again, since its hold swaps must see sign-off's reference.
foreach corner {ss ff} {
    read_spef -corner $corner $out/route_detail.spef
}
report_engine_clocks route_eco_initial
report_route_timing route_eco_initial

# REPAIR
# Slews and loads first, then setup in a bounded number of passes and hold at FF with a margin,
# since sign-off's own extraction read hold 9 ps worse than the flow's. New nets have no
# parasitics until they are routed, so hold repair keeps 25 ps of setup: with none kept, it
# strung eight buffers on a row input of the input FIFO, which then missed setup by 29 ps once
# routed. The placed cells are locked, so only new and resized cells move, and only their nets
# get new guides.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# CLOCK BALANCE
# Routing spreads the taps' arrivals (74 ps at SS after the tree, 144 ps on the first full pass's
# extraction), so the delay chains are set again from the extracted arrivals. The engine pins are
# left as routed. Buffers between a stop and its pins (passes 6 to 9) raised the taps' target, and
# pass 10 without them still ended 56 ps short of setup, so they did not cause those misses.
set balanced_nets [balance_taps eco]

# PARASITICS SOURCE
# The resizer keeps the extraction only with the source set to the detailed routes. repair_timing
# sets that itself on a routed design, but the balance above takes the wires off the chains that
# it changes, so the design counts as unrouted, and on passes 7 to 10 every repair below ran on
# wire load models (EST-0027): it began at +2.0 ps where the extraction read -45.0 ps. With the
# source set, the nets that repair changes are estimated from the incremental global route.
# repair_design estimates every net again from the routes or the placement, whatever the source
# (on pass 9's route, with the source set to the placement, it took the worst slack from -45.0 to
# +2.0 ps before any repair; set to the detailed routes, it stopped on a net whose loaded global
# route did not reach both its pins, RSZ-0074), so it is not run here. The slews that it mended
# here on passes 5 and 6 were the scan enable's, which the tree stage now builds with a margin,
# and global route now bounds the nets' length.
puts "Routed after the balance: [design_is_routed]"
est::set_parasitics_src detailed_routing
report_route_timing route_eco_repair_start

set eco_hold_margin 10             ;# ps
set eco_setup_margin 25            ;# ps
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 0 -max_passes $top_setup_passes
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Resized cells are freed, so that legalization can move a wider cell off its neighbours.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# A cell swapped to another threshold voltage keeps its place, size and pins, so its nets keep
# their guides.
proc same_layout {old_master new_master} {
    regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} $new_master {} new_base
    return [expr {$old_base eq $new_base}]
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
        $inst setPlacementStatus PLACED
        lassign [dict get $cells $name] location master
        if {$location eq [$inst getLocation] && [same_layout $master [[$inst getMaster] getName]]} continue
    } elseif {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $balanced_nets {
    dict set touched [$net getName] $net
}

# A move that the resizer takes back leaves its nets without wires, so they get guides too.
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && $pins > 1} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets with new guides: [dict size $touched]"
global_route -end_incremental -allow_congestion

# ECO ROUTE
# Around the new cells an incremental route left 377 markers that six more passes did not lower,
# while the whole top routes clean in about seven minutes from its guides, so every signal and
# clock wire is routed again.
proc route_whole_top {} {
    global block out top_route_iterations
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $out/route_repair.drc.rpt -droute_end_iter $top_route_iterations -verbose 1
}
route_whole_top
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# ROUTE CHECK
# The router ended pass 5 with no marker of its own, yet its checker run on the routed top found
# corner spacing markers on M3 between repair nets and their neighbours, two of which sign-off
# judged. The whole top is checked, and the nets of its markers lose their wires and are routed
# again, for up to three rounds while the count falls (on pass 6, 100 markers fell to 42 in the
# first; on pass 10, 21 stayed through two more). Where the router stops on a pin without access
# (DRT-1231), the top is routed again whole from its guides, as above. What the last check finds
# is left to sign-off.
proc marker_nets {report} {
    global block
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "marker net $name is not in the design" }
            if {[$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}
proc route_check {round} {
    global block out
    drt::check_drc -output_file $out/route_repair.check$round.rpt -marker_name route_check_$round
    set markers [[$block findMarkerCategory route_check_$round] getMarkerCount]
    puts "Route check $round: $markers markers"
    return $markers
}
set markers [route_check 0]
for {set round 0} {$markers && $round < 3} {incr round} {
    set nets [marker_nets $out/route_repair.check$round.rpt]
    if {![dict size $nets]} break
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "Nets routed again: [dict size $nets]"
    if {[catch {detailed_route -output_drc $out/route_repair.drc.rpt -droute_end_iter $top_route_iterations -verbose 1} message]} {
        puts "Marker nets not routed ($message), so the whole top is routed again"
        route_whole_top
    }
    if {![design_is_routed]} {
        error "unrouted nets remain"
    }
    set left [route_check [expr {$round + 1}]]
    if {$left >= $markers} break
    set markers $left
}

save_stage route_repair
