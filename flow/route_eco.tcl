source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
set ::clock_tree_built 1
load_stage route_detail
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED TIMING
# On some scan hops from the gated write-data tree the extracted skew is twice the estimate of
# global route, so timing is repaired once more on the routed stage's extracted parasitics.
foreach corner {ss ff} {
    read_spef -corner $corner $out/route_detail.spef
}
report_route_timing route_eco_initial

# REPAIR
# The placed cells are locked, so only new and resized cells move, and only their nets lose
# their wires and are routed again.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# SETUP REPAIR
# Route 11 met setup at sign-off by 0.4 ps, after global route's hold buffers and legalization had
# taken the margin that its setup repair left. Setup is repaired here on the extracted parasitics
# with a margin of its own, ahead of hold. Buffer removal is left out, since it would reroute the
# nets it joins, and its slew estimate crashed the resizer here (signal 11 in UnbufferMove).
set eco_setup_margin 12            ;# ps
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 0 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin 3 -setup_margin 5

# Resized cells are freed, so that legalization can move a wider cell off its neighbours.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# A cell swapped to another threshold voltage keeps its place, size and pins, so its nets keep
# their wires.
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
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}

# A move that the resizer takes back leaves its nets without wires (the core_reset buffers of
# route 15), so they are routed again too.
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && $pins > 1} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -output_drc $out/route_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
}

if {![design_is_routed]} {
    error "unrouted nets remain"
}
save_stage route_eco
