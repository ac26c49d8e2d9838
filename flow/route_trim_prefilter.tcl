source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
source $::env(FLOW_DIR)/backend_prefilter.tcl
set ::clock_tree_built 1
set trim_source route_repair
load_stage $trim_source
# The constraints are read again on the parasitics, whose clock arrivals set the port budgets.
foreach corner {ss ff} {
    read_spef -corner $corner $out/$trim_source.spef
}
read_constraints $constraints
report_route_timing ${trim_source}_initial

# The last slew and hold misses are mended by threshold swaps alone. A twin in another threshold
# flavor has the same footprint and pins, so the routes and their parasitics stand, and no new
# route can bring new misses.
proc flavor_twin {master_name step} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavor]} {
        return ""
    }
    set ladder {SL L R}
    set index [expr {[lsearch $ladder $flavor] + $step}]
    if {$index < 0 || $index >= [llength $ladder]} {
        return ""
    }
    set twin [get_lib_cells -quiet */$base[lindex $ladder $index]]
    if {[llength $twin] == 0} {
        return ""
    }
    return [lindex $twin 0]
}

proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
        return 0
    }
    set name [$master getName]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc swap_flavor {inst step} {
    set twin [flavor_twin [[$inst getMaster] getName] $step]
    if {$twin eq ""} {
        return ""
    }
    set old [[$inst getMaster] getName]
    replace_cell [$inst getName] $twin
    return $old
}

proc restore_flavor {inst old} {
    replace_cell [$inst getName] [lindex [get_lib_cells */$old] 0]
}

# The database escapes the brackets of names that come from the RTL.
proc find_cell {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc setup_slack_through {inst} {
    set worst 1e30
    foreach pin [output_pins $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc violator_lines {args} {
    tee -quiet -variable log [concat report_check_types $args -violators]
    return [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $log]
}

# SLEW
# A driver whose load pin comes within 4% of the slew limit at SS or FF takes its faster twin.
# Sign-off read pass 5's scan enable pins 32 ps slower at FF than at SS.
set trim_slew_limit [expr {0.96 * 320.0}]   ;# ps
set block [ord::get_db_block]
set_max_transition $trim_slew_limit [current_design]

proc slew_drivers {} {
    global block
    set drivers {}
    foreach line [violator_lines -max_slew] {
        set pin_name [lindex $line 0]
        set net [get_nets -of_objects [get_pins $pin_name]]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            puts "slew: $pin_name at [lindex $line 2] ps is driven by a port"
            continue
        }
        set inst [find_cell [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || ![swappable $inst]} {
            puts "slew: $pin_name at [lindex $line 2] ps is driven by [get_full_name $driver], which stays"
            continue
        }
        dict set drivers [$inst getName] [list $inst $pin_name [lindex $line 2]]
    }
    return $drivers
}

set slew_swaps 0
dict for {name item} [slew_drivers] {
    lassign $item inst pin_name slew
    if {[swap_flavor $inst -1] ne ""} {
        incr slew_swaps
        puts "slew: $name to [[$inst getMaster] getName] for $pin_name ($slew ps)"
    }
}
puts "Slew swaps: $slew_swaps"

set slew_left [violator_lines -max_slew]
puts "Pins left over [format %.0f $trim_slew_limit] ps at SS or FF, on the parasitics read: [llength $slew_left]"
foreach line $slew_left {
    puts "  $line"
}

# HOLD
# Each endpoint under the margin at FF slows one path cell at a time by a threshold step, as long
# as setup through that cell keeps its margin at SS. Sign-off read this stage's figures up to 1 ps
# worse.
set trim_hold_margin 4              ;# ps
set trim_setup_margin 15            ;# ps
set hold_swaps 0
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $trim_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_ends [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint $hold_ends {
    set candidates {}
    set path_end [lindex [find_timing_paths -path_delay min -scenes ff -to $endpoint] 0]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [find_cell [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [swappable $inst]} {
            lappend candidates $inst
        }
    }
    foreach inst $candidates {
        set slack [get_property [get_pins $endpoint] slack_min]
        if {$slack >= $trim_hold_margin} break
        set old [swap_flavor $inst 1]
        if {$old eq ""} continue
        if {[setup_slack_through $inst] < $trim_setup_margin} {
            restore_flavor $inst $old
            continue
        }
        incr hold_swaps
        puts "hold: [$inst getName] $old to [[$inst getMaster] getName] for $endpoint\
            ([format %.2f $slack] to [format %.2f [get_property [get_pins $endpoint] slack_min]] ps)"
    }
}
puts "Hold swaps: $hold_swaps on [llength $hold_ends] endpoints under [format %.0f $trim_hold_margin] ps"

report_route_timing ${trim_source}_trimmed
save_stage route_eco
