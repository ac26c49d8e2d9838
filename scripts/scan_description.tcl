source $::env(FLOW_DIR)/util.tcl

# Each chain is walked on the final database from its scan_in port through buffers, inverters,
# scan flops (SI to QN) and, at the top, engine instances, to its scan_out port. An engine is
# expanded from the engine's own description, so the top lists every flop of the hierarchy.
read_lef $tech_lef
foreach lef [cell_lefs $vt_flavors] {
    read_lef $lef
}
read_lef $macro_lef
foreach {lef ss_lib ff_lib} $block_views {
    read_lef $lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc input_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend terms $term }
    }
    return $terms
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
    }
    error "[$inst getName] drives no net"
}

# SCAN TARGETS
# Every scan input, scan output port and engine scan input reached from a net through buffers
# and inverters, with the inversions on the way. Other loads are functional and are left.
proc scan_targets {net parity {depth 0}} {
    if {$depth > 40} {
        error "buffer path over 40 cells from [$net getName]"
    }
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$port getName]]} {
            lappend found [list port [$port getName] $parity]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [master_of $inst]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[\d+\]$} $pin]} {
            lappend found [list block $term $parity]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[scan_targets [output_net $inst] $parity [expr {$depth + 1}]]
        } elseif {[string match INV* $master]} {
            lappend found {*}[scan_targets [output_net $inst] [expr {1 - $parity}] [expr {$depth + 1}]]
        }
    }
    return $found
}

# CLOCK OF A FLOP
# Back from the clock pin through buffers, inverters and clock gates to a port
proc clock_port {term} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [master_of $inst]]} {
            set term [$inst findITerm CLK]
        } else {
            set inputs [input_terms $inst]
            if {[llength $inputs] != 1} { return "" }
            set term [lindex $inputs 0]
        }
    }
    return ""
}

# ENGINE CHAINS
# chain number -> {scan_out port, inversions through the chain, flops as {instance cell inversion}}
set engine_chains {}
if {[info exists ::env(ENGINE_SCAN)] && $::env(ENGINE_SCAN) ne ""} {
    set description [open $::env(ENGINE_SCAN)]
    set chain ""
    while {[gets $description line] >= 0} {
        if {[regexp {^chain (\d+) from scan_in\[\d+\] to (scan_out\[\d+\]) clock \S+ length \d+ inverted (\d)} \
                $line -> chain out inverted]} {
            dict set engine_chains $chain [list $out $inverted {}]
        } elseif {$chain ne "" && [regexp {^\s*\d+\s+(\d)\s+\d\s+(\S+)\s+(\S+)$} $line -> inverted cell name]} {
            dict update engine_chains $chain entry {
                lset entry 2 end+1 [list $name $cell $inverted]
            }
        }
    }
    close $description
    dict for {chain entry} $engine_chains {
        if {[llength [lindex $entry 2]] == 0} {
            error "engine chain $chain has no flops in $::env(ENGINE_SCAN)"
        }
    }
}

# WALK
set chains {}
set chained {}
set scan_inputs {}
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$port getName]]} { lappend scan_inputs [$port getName] }
}
set scan_inputs [lsort -dictionary $scan_inputs]
if {![llength $scan_inputs]} {
    error "no scan_in ports on [$block getName]"
}
foreach start $scan_inputs {
    regexp {\[(\d+)\]} $start -> number
    set net [[$block findBTerm $start] getNet]
    set parity 0
    set flops {}
    set clocks {}
    set end ""
    while {$end eq ""} {
        set targets [scan_targets $net $parity]
        if {[llength $targets] != 1} {
            error "chain $number: [llength $targets] scan loads on net [$net getName] after [llength $flops] flops"
        }
        lassign [lindex $targets 0] kind object parity
        switch $kind {
            port {
                set end $object
            }
            flop {
                lappend flops [list [string map {\\ {}} [$object getName]] [master_of $object] $parity]
                dict set chained [$object getName] 1
                dict set clocks [clock_port [$object findITerm CLK]] 1
                set net [[$object findITerm QN] getNet]
                set parity [expr {1 - $parity}]
            }
            block {
                set inst [$object getInst]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> engine_chain
                if {![dict exists $engine_chains $engine_chain]} {
                    error "chain $number enters [$inst getName] chain $engine_chain, which the engine description lacks"
                }
                lassign [dict get $engine_chains $engine_chain] engine_out engine_inversions engine_flops
                foreach flop $engine_flops {
                    lassign $flop name cell inverted
                    lappend flops [list "[$inst getName]/$name" $cell [expr {($parity + $inverted) % 2}]]
                }
                dict set clocks [clock_port [$inst findITerm clk_core]] 1
                set net [[$inst findITerm $engine_out] getNet]
                set parity [expr {($parity + $engine_inversions) % 2}]
            }
        }
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
        error "chain $number is clocked from [list [dict keys $clocks]], not one clock port"
    }
    lappend chains [list $number $start $end [dict keys $clocks] $flops $parity]
}

set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]] && ![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    error "[llength $unchained] scan flops on no chain, first: [lrange $unchained 0 4]"
}

# DESCRIPTION
set output [open $::env(OUT) w]
puts $output "# Scan chains of [$block getName], written by scripts/scan_description.tcl from $::env(DATABASE)"
puts $output "#"
set inactive {}
foreach {port asserted} $reset_ports {
    lappend inactive "$port at [expr {1 - $asserted}]"
}
puts $output "# Shift mode: scan_en held at 1, every clock at 10 ns (100 MHz), resets held inactive"
puts $output "# ([join $inactive {, }]). A bit shifted in at scan_in is stored in the flop at position p"
puts $output "# after p + 1 clocks. A flop stores the value at its SI pin, inverted when column 'in' is 1,"
puts $output "# and shows it at scan_out inverted when column 'out' is 1. Position 0 is next to scan_in."
set total 0
foreach chain $chains {
    lassign $chain number start end clock flops parity
    puts $output ""
    puts $output "chain $number from $start to $end clock $clock length [llength $flops] inverted $parity"
    puts $output "#   position in out cell instance"
    set position 0
    foreach flop $flops {
        lassign $flop name cell inverted
        set out_inverted [expr {($parity + $inverted) % 2}]
        puts $output [format "    %d %d %d %s %s" $position $inverted $out_inverted $cell $name]
        incr position
    }
    puts $output "end chain $number"
    incr total [llength $flops]
    puts [format "chain %d: %s to %s, %s, %d flops, %s" $number $start $end $clock [llength $flops] \
        [expr {$parity ? "inverting" : "not inverting"}]]
}
close $output
puts "scan flops in chains: $total"
