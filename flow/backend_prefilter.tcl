# ENGINE CLOCK PINS
# The engine's Liberty carries its own tree as the clock tree path of clk_core, so its flops are
# clocked that internal latency after the pin. The late arrivals give the figures at SS and the
# early ones at FF: the top's arrival at the engine pins, which the plan keeps under 250 ps at SS,
# and the insertion and spread over the top's registers and the engines' flops together.
proc report_engine_clocks {stage} {
    global out engine_dir
    set engine_pins [get_pins -of_objects [get_cells -filter "ref_name == engine" *] -filter "name == clk_core"]
    set registers {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "engine"} { lappend registers $pin }
    }
    set file [open $out/$stage.hierarchy.rpt w]
    foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
        lassign [engine_clock_paths $engine_dir/engine_$corner.lib] inside_min inside_max
        set pins {}
        foreach pin $engine_pins { lappend pins [get_property $pin $property] }
        set flops {}
        foreach pin $registers { lappend flops [get_property $pin $property] }
        set earliest [expr {min([tcl::mathfunc::min {*}$flops], [tcl::mathfunc::min {*}$pins] + $inside_min)}]
        set latest [expr {max([tcl::mathfunc::max {*}$flops], [tcl::mathfunc::max {*}$pins] + $inside_max)}]
        set line [format "%s: %s, engine pins %.1f to %.1f ps, top registers %.1f to %.1f ps (mean %.1f), insertion %.1f ps, spread %.1f ps" \
            $stage $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [tcl::mathfunc::min {*}$flops] \
            [tcl::mathfunc::max {*}$flops] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] $latest [expr {$latest - $earliest}]]
        puts $line
        puts $file $line
    }
    close $file
}

# Mean clock arrival at the pins given, late at SS, in ps
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The engine's internal clock latency at one corner, earliest and latest, from its Liberty view
proc engine_clock_paths {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set values {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "no $side clock tree path in $liberty"
        }
        lappend values $value
    }
    return $values
}

# The engine's mean clock arrival over its registers and macros at SS, from its views, in ps
proc engine_mean_latency {} {
    global engine_dir
    set file [open $engine_dir/engine_ss.clock]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
        error "no mean clock arrival in $engine_dir/engine_ss.clock"
    }
    return $value
}

# TAP BALANCE
# Each tap's delay chain is set again from the arrivals of the present parasitics, against the
# tree's target: the engine pins' mean arrival plus the engines' mean register arrival, or the
# latest tap whose chain can't be shortened. Returns the nets that lost a buffer, whose wires must
# be routed again. New buffers are named after STAGE.
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}
proc driver_of {iterm} {
    return [[[$iterm getNet] getFirstOutput] getInst]
}
proc balance_taps {stage} {
    global engine_dir pad_buffer
    set block [ord::get_db_block]
    set engine_pins [get_pins -of_objects [get_cells -filter "ref_name == engine" *] -filter "name == clk_core"]
    set target [expr {[mean_arrival $engine_pins] + [engine_mean_latency]}]
    set chains {}
    foreach tail [$block getInsts] {
        if {![regexp {^clock_tap_(.+)_buffer$} [$tail getName] -> tap]} continue
        set middle {}
        set inst [driver_of [$tail findITerm A]]
        while {[string match clock_pad_* [$inst getName]]} {
            set middle [linsert $middle 0 $inst]
            set inst [driver_of [$inst findITerm A]]
        }
        set arrival [mean_arrival [clock_sinks [[$tail findITerm Y] getNet]]]
        if {[llength $middle] == 1} {
            set target [expr {max($target, $arrival)}]
        }
        dict set chains $tap [list $inst $middle $tail $arrival]
    }
    set pad_count 0
    set balanced_nets {}
    dict for {tap chain} $chains {
        lassign $chain head middle tail arrival
        set first [get_pins [[lindex $middle 0] getName]/A]
        set last [get_pins [$tail getName]/A]
        set stage_delay [expr {([mean_arrival $last] - [mean_arrival $first]) / [llength $middle]}]
        set length [expr {max(1, [llength $middle] + round(($target - $arrival) / $stage_delay))}]
        puts [format "Tap %s: %.1f ps against %.1f ps, chain %d to %d" $tap $arrival $target [llength $middle] $length]
        set head_net [[$head findITerm Y] getNet]
        lassign [[lindex $middle 0] getLocation] x y
        while {[llength $middle] < $length} {
            set buffer [make_clock_buffer $pad_buffer clock_pad_${stage}_[incr pad_count] $x $y $head_net]
            set next [[lindex $middle 0] findITerm A]
            $next disconnect
            $next connect [[$buffer findITerm Y] getNet]
            set middle [linsert $middle 0 $buffer]
        }
        while {[llength $middle] > $length} {
            set middle [lassign $middle buffer]
            set buffer_net [[$buffer findITerm Y] getNet]
            set next [[lindex $middle 0] findITerm A]
            $next disconnect
            $next connect $head_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            lappend balanced_nets $head_net
        }
    }
    return $balanced_nets
}
