# CLOCK TREE SETTINGS
# The tree is routed on M4 to M6 and estimated on M5, whose resistance is a third of the
# platform's default clock wire.
set clock_layers M4-M6
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_hub_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 0

# REPAIR MARGINS
# Hold is repaired with margin at FF for the top's flat timing and for what routing moves.
set setup_margin 30
set hold_margin 10
set route_setup_margin 20
set route_hold_margin 10

# The hub wire of the macro clock branch picks up coupling that the placement and global route
# estimates leave out, and it made the macros up to 19 ps later at FF once extracted. The flow
# therefore asks the macro inputs for more hold than the constraints do (8 ps). A wider rule on
# the hub wire left markers at its buffer's pin that the router could not clear.
set macro_hold_margin 20
proc add_macro_hold_margin {} {
    global macro_name macro_hold_margin
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "name == clk"]
    set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $pins
}

# ROUTING
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_iterations 64

# FILL
# One filler pair for each threshold flavor in use, since a gap beside a cell takes a filler of its
# implant (the top's hold swaps to RVT stopped the fill with DPL-0050 on pass 9).
set fill_cells {}
foreach flavor $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# A net that drives nothing is removed with its driver, and so on up the driver's inputs
proc remove_unloaded {net} {
    set removed 0
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

# The centre of a pin in dbu
proc pin_center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Clock buffers below a net that drive register clock pins directly, without a clock gate on the way
proc ungated_leaf_buffers {root_net} {
    set leaves {}
    set queue [list [list $root_net ""]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output $inst]
                }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                set drives_register 1
            }
        }
        if {$drives_register && $driver ne ""} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# A clock buffer at x, y (dbu) on INPUT_NET, driving a new clock net NAME. The buffer is named
# NAME_buffer, because a SPEF reader can take a pin of an instance that shares its net's name for
# a pin of the net and leave the net unannotated.
proc make_clock_buffer {master_name name x y input_net} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $buffer
}

# REPORTS
# Insertion and skew at both corners over every register and macro clock pin. The mean arrival
# is the registers' own, as the port budgets count it.
proc report_clock_tree {stage} {
    global out
    set file [open $out/$stage.clock.rpt w]
    foreach corner {ss ff} {
        tee -quiet -variable report [list report_clock_latency -scenes $corner -digits 1]
        puts $file "Corner $corner\n$report"
        if {![regexp {(\S+)\s+(\S+)\s+latency\s+(\S+)\s+skew} $report -> early late skew]} {
            error "no skew in the clock latency report"
        }
        puts [format "%s: clk_core at %s, latency %s to %s ps, skew %s ps, mean register arrival %.1f ps" \
            $stage $corner $early $late $skew [mean_clock_arrival clk_core $corner]]
    }
    close $file
}

# Setup at SS and hold at FF on whatever parasitics the caller has set, with area, utilization
# and the SLVT share of the logic cells
proc report_route_timing {stage} {
    global out
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $out/$stage.setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $out/$stage.hold.rpt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    set logic 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr logic
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts [format "%s: %d logic cells, SLVT %.1f%%" $stage $logic [expr {100.0 * $slvt / $logic}]]
    report_design_area
}
