source $::env(FLOW_DIR)/util.tcl
load_stage pdn

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

# GATHERED LOGIC
foreach pattern $gathered_groups {
    gather_fanin_cone $pattern
}

# Flops placed by script stay where they were put through global placement, and are free to move
# from here on.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# SCAN CHAINS
# Chains are stitched by location. The domain's flops are split into equal groups from west to
# east. Each group leaves its scan_in pin on the south edge, walks the half nearer the pins north
# and the farther half back south, in 10 um bands of alternating direction, and ends beside its
# scan_out pin, so that neither end of the chain crosses the block. SDFH has only QN, so every
# chain inverts at each stage.
proc pin_x {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc pin_y {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RESET STATE
# Every chain ends on a flop that reset clears and that keeps its value while the block idles,
# so that scan_out is known after reset in the functional mode. Reset is followed edge by edge
# from its ports by constant propagation: a flop whose D input is constant while reset is held
# takes that value at the next edge. A flop behind a clock gate counts only if the gate is
# enabled then. The idle state then keeps, from the reset state, the flops whose D input still
# equals their value with reset released, the idle ports at rest and every other input unknown.
proc clock_enabled {cell} {
    set clock_net [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { return 1 }
    foreach enable {ENA SE} {
        if {[sta::pin_sim_logic_value [get_pins [$gate getName]/$enable]] eq "1"} { return 1 }
    }
    return 0
}
proc d_value {cell} {
    return [sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
}
# Holds each flop of STATE (name to value) at its value, and no other
proc hold_flops {state} {
    global registers held_pins
    if {[llength $held_pins]} { unset_case_analysis $held_pins }
    set held_pins {}
    foreach level {0 1} {
        set pins {}
        dict for {name value} $state {
            set output [get_pins -of_objects [dict get $registers $name] -filter "direction == output"]
            if {[get_property $output lib_pin_name] eq "QN"} {
                set output_value [expr {1 - $value}]
            } else {
                set output_value $value
            }
            if {$output_value == $level} { lappend pins $output }
        }
        if {[llength $pins]} {
            set_case_analysis $level $pins
            lappend held_pins {*}$pins
        }
    }
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[llength [get_pins -of_objects $cell -filter "lib_pin_name == D"]]} {
        dict set registers [[sta::sta_to_db_inst $cell] getName] $cell
    }
}
set held_pins {}
foreach {port value} $reset_ports {
    set_case_analysis $value [get_ports $port]
}
set reset_state {}
for {set edge 0} {$edge < $reset_edges} {incr edge} {
    set taken {}
    dict for {name cell} $registers {
        if {[dict exists $reset_state $name]} continue
        set value [d_value $cell]
        if {$value in {0 1} && [clock_enabled $cell]} { dict set taken $name $value }
    }
    if {![dict size $taken]} break
    set reset_state [dict merge $reset_state $taken]
    hold_flops $reset_state
    puts "Reset edge $edge: [dict size $taken] flops cleared"
}

foreach {port value} $reset_ports {
    set_case_analysis [expr {1 - $value}] [get_ports $port]
}
foreach {port value} $idle_ports {
    set_case_analysis $value [get_ports $port]
}
set idle_state $reset_state
while 1 {
    hold_flops $idle_state
    set kept [dict filter $idle_state script {name value} { expr {[d_value [dict get $registers $name]] eq $value} }]
    if {[dict size $kept] == [dict size $idle_state]} break
    set idle_state $kept
}
puts "Flops cleared by reset: [dict size $reset_state], of which [dict size $idle_state] keep their value while idle"
hold_flops {}
foreach {port value} [concat $reset_ports $idle_ports] {
    unset_case_analysis [get_ports $port]
}

foreach {clock chain count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set flops [lsort -real -index 1 $flops]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set group 0} {$group < $count} {incr group} {
        set home [pin_x "scan_out\[$chain\]"]
        set group_flops [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set offset 0.0
        foreach flop $group_flops {
            set offset [expr {$offset + [lindex $flop 1] - $home}]
        }
        set side [expr {$offset >= 0 ? 1 : -1}]
        set members {}
        foreach flop $group_flops {
            lappend members [list {*}$flop [expr {$side * ([lindex $flop 1] - $home)}]]
        }
        set members [lsort -real -index 3 $members]
        set half [expr {[llength $members] / 2}]
        set ordered {}
        foreach part {near far} part_flops [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] {
            set banded {}
            foreach flop $part_flops {
                set band [expr {int([lindex $flop 2] / 10.0)}]
                set along [expr {($band % 2 == ($part eq "far")) ? [lindex $flop 3] : -[lindex $flop 3]}]
                lappend banded [list [lindex $flop 0] $band $along]
            }
            set banded [lsort -real -index 2 $banded]
            lappend ordered {*}[lsort -integer -index 1 [expr {$part eq "near" ? "-increasing" : "-decreasing"}] $banded]
        }
        set home_y [pin_y "scan_out\[$chain\]"]
        set last ""
        foreach flop $ordered {
            set inst [lindex $flop 0]
            if {![dict exists $idle_state [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs([ord::dbu_to_microns $x] - $home) + abs([ord::dbu_to_microns $y] - $home_y)}]
            if {$last eq "" || $distance < $last_distance} {
                set last $flop
                set last_distance $distance
            }
        }
        if {$last eq ""} {
            error "chain $chain has no flop that reset clears"
        }
        set ordered [concat [lsearch -all -inline -exact -not $ordered $last] [list $last]]
        puts [format "Scan chain %d ends on %s, %.1f um from its port" $chain [[lindex $last 0] getName] $last_distance]
        set previous [get_port_net "scan_in\[$chain\]"]
        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        $port connect $previous
        puts "Scan chain $chain ($clock): [llength $ordered] flops"
        incr chain
    }
}

# CHECKS
global_connect
check_constrained
check_macros
check_supplies

save_stage place_global
