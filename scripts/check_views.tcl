lassign $argv level views engine_views

set faults {}
proc fault {text} {
    lappend ::faults $text
}

proc read_view {name} {
    set path [file join $::views $name]
    if {![file exists $path] || [file size $path] == 0} {
        fault "$name is missing or empty"
        return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc same_set {what first first_name second second_name} {
    set missing [lmap item $first { expr {$item in $second ? [continue] : $item} }]
    set extra [lmap item $second { expr {$item in $first ? [continue] : $item} }]
    if {[llength $missing]} {
        fault "$what: [llength $missing] of $first_name missing from $second_name, first: [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        fault "$what: [llength $extra] in $second_name not in $first_name, first: [lrange $extra 0 4]"
    }
}

# TARGETS
# Pin sides by port pattern (first match wins), layers that the abstract must obstruct, the
# supply pin layer, the clocks and the asynchronous resets. A reset reaches only the first stages
# of its synchronizers, whose hold is excepted, so its timing view has a setup arc alone.
set targets {
    engine {
        sides {* south}
        obstructed {M1 M2 M3 M4 M5 M6}
        free {M7 M8 M9}
        supply_layer M6
        clocks {clk_core}
        resets {}
        chains 2
    }
    prefilter {
        sides {fr_* west res_* east * south}
        obstructed {M1 M2 M3 M4 M5 M6 M7 M8 M9}
        free {}
        supply_layer M9
        clocks {clk_core clk_ring}
        resets {rst_core_n rst_ring_n}
        chains 18
    }
}
if {![dict exists $targets $level]} {
    error "no view targets for level $level"
}
set target [dict get $targets $level]
set corners {ss {0.63 100} tt {0.7 25} ff {0.77 0}}
set clock_trees {}
set supplies {VDD POWER VSS GROUND}

# NETLISTS
# Ports of the netlist bit by bit, with their directions
proc netlist_ports {text name} {
    if {![regexp -indices "(^|\n)module $::level \\(" $text found]} {
        fault "$name has no module $::level"
        return {}
    }
    set body [string range $text [lindex $found 0] end]
    set body [string range $body 0 [string first "\nendmodule" $body]]
    set ports {}
    foreach {line direction range from to port} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $body] {
        if {$range eq ""} {
            dict set ports $port $direction
            continue
        }
        set step [expr {$from > $to ? -1 : 1}]
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
            dict set ports "$port\[$bit\]" $direction
        }
    }
    return $ports
}

set netlist [read_view $level.v]
set power_netlist [read_view $level.pg.v]
set ports [netlist_ports $netlist $level.v]
set power_ports [netlist_ports $power_netlist $level.pg.v]
set signal_ports [dict keys $ports]
if {![llength $signal_ports]} {
    fault "$level.v has no ports"
}
foreach {supply use} $supplies {
    if {[dict exists $ports $supply]} {
        fault "$level.v has the supply port $supply"
    }
    if {![dict exists $power_ports $supply] || [dict get $power_ports $supply] ne "inout"} {
        fault "$level.pg.v lacks the inout supply port $supply"
    }
}
same_set "supply netlist ports" $signal_ports $level.v [lsearch -all -inline -not -regexp [dict keys $power_ports] {^(VDD|VSS)$}] $level.pg.v
set cell_pattern {^ +[A-Za-z_]\w* +\S+ +\(}
set cells [regexp -all -line $cell_pattern $netlist]
set power_cells [regexp -all -line $cell_pattern $power_netlist]
if {$cells == 0 || $cells != $power_cells} {
    fault "$cells cells in $level.v and $power_cells in $level.pg.v"
}
set connections [regexp -all {\.VDD\(VDD\)} $power_netlist]
if {$connections != $cells} {
    fault "$level.pg.v ties VDD at $connections cells of $cells"
}
puts "netlists: [llength $signal_ports] ports, $cells cells, VDD tied at $connections"

# Outputs that a tie cell drives, through buffers, have no arc in a timing view.
proc tied_outputs {text ports} {
    set drivers {}
    foreach {line cell pins} [regexp -all -inline -line {^ +(\w+) +\S+ +\((.*)$} [string map {"\n    ." " ."} $text]] {
        set inputs {}
        set output ""
        foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
            if {$pin in {Y L H}} { set output [string trim $net] } else { lappend inputs [string trim $net] }
        }
        if {$output ne ""} { dict set drivers $output [list $cell $inputs] }
    }
    set tied {}
    dict for {port direction} $ports {
        if {$direction ne "output"} continue
        set net $port
        for {set depth 0} {$depth < 8 && [dict exists $drivers $net]} {incr depth} {
            lassign [dict get $drivers $net] cell inputs
            if {[string match TIE* $cell]} {
                lappend tied $port
                break
            }
            if {![string match BUF* $cell] || [llength $inputs] != 1} break
            set net [lindex $inputs 0]
        }
    }
    return $tied
}
set tied [tied_outputs $netlist $ports]

# ABSTRACT
set lef [read_view $level.lef]
set width 0
set height 0
if {![regexp "MACRO $level\\s+.*?CLASS BLOCK ;\\s+.*?SIZE (\\S+) BY (\\S+) ;" $lef -> width height]} {
    fault "$level.lef has no block $level with a size"
}
set lef_pins {}
set obstructions {}
set highest 0.0
set section ""
foreach line [split $lef \n] {
    set line [string trim $line]
    if {[regexp {^PIN (\S+)$} $line -> pin]} {
        set section pin
        dict set lef_pins $pin {SIGNAL {}}
    } elseif {$line eq "OBS"} {
        set section obs
    } elseif {$section eq "pin" && [regexp {^USE (\w+) ;$} $line -> use]} {
        dict set lef_pins $pin [list $use {}]
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        continue
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x1 y1 x2 y2]} {
        if {$section eq "pin"} {
            lassign [dict get $lef_pins $pin] use shapes
            dict set lef_pins $pin [list $use [linsert $shapes end [list $layer $x1 $y1 $x2 $y2]]]
            set highest [expr {max($highest, $y2)}]
        } elseif {$section eq "obs"} {
            dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
        }
    } elseif {$section eq "pin" && [regexp {^END } $line]} {
        set section ""
    } elseif {$section eq "obs" && $line eq "END"} {
        set section ""
    }
}
dict for {pin entry} $lef_pins {
    if {![llength [lindex $entry 1]]} {
        fault "pin $pin of $level.lef has no shape"
    }
}
foreach {supply use} $supplies {
    if {![dict exists $lef_pins $supply]} {
        fault "$level.lef has no supply pin $supply"
        continue
    }
    lassign [dict get $lef_pins $supply] found shapes
    if {$found ne $use} {
        fault "$supply of $level.lef is USE $found, not $use"
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne [list [dict get $target supply_layer]]} {
        fault "$supply of $level.lef is on $layers, not [dict get $target supply_layer]"
    }
}
set lef_signals [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]
same_set "abstract pins" $signal_ports $level.v $lef_signals $level.lef

# Every signal pin touches its own edge.
set sides {}
foreach pin $lef_signals {
    foreach {pattern side} [dict get $target sides] {
        if {[string match $pattern $pin]} break
    }
    dict incr sides $side
    foreach shape [lindex [dict get $lef_pins $pin] 1] {
        lassign $shape layer x1 y1 x2 y2
        set on_edge [dict get [dict create south [expr {$y1 == 0}] north [expr {$y2 == $height}] \
            west [expr {$x1 == 0}] east [expr {$x2 == $width}]] $side]
        if {!$on_edge} {
            fault "pin $pin of $level.lef is not on the $side edge ($layer $x1 $y1 $x2 $y2)"
        }
    }
}
puts "abstract: $width x $height um, [llength $lef_signals] signal pins ([join [lmap {side count} $sides {expr {"$count $side"}}] {, }]), VDD and VSS on [dict get $target supply_layer]"

# Each obstructed layer is covered from the west to the east edge and from the south edge to at
# least the highest pin shape, and the free layers carry nothing.
foreach layer [dict get $target obstructed] {
    if {![dict exists $obstructions $layer]} {
        fault "$level.lef has no obstruction on $layer"
        continue
    }
    set covered 0
    foreach rect [dict get $obstructions $layer] {
        lassign $rect x1 y1 x2 y2
        if {$x1 == 0 && $y1 == 0 && $x2 == $width && $y2 >= $highest} { set covered 1 }
    }
    if {!$covered} {
        fault "the obstruction on $layer of $level.lef does not cover the block"
    }
}
foreach layer [dict get $target free] {
    if {[dict exists $obstructions $layer] || [regexp "LAYER $layer ;" $lef]} {
        fault "$level.lef uses $layer, which is left free"
    }
}
puts "abstract: obstructions on [dict get $target obstructed], free [expr {[llength [dict get $target free]] ? [dict get $target free] : {none}}]"

# CONSTRAINTS
# Plain SDC only, each port with a delay of each kind, and the mode's constant on scan_en
set case_values {}
foreach {mode scan_enable core_period} {func 0 943 shift 1 10000} {
    set sdc [read_view ${level}_$mode.sdc]
    if {$sdc eq ""} continue
    foreach {word reason} {{^\s*source } "sources a file" {^\s*proc } "defines a procedure" {/opt/|\$::env|FLOW_HOME} "names a tool path" {at_mean_arrival|mean_clock_arrival} "calls a helper"} {
        if {[regexp -line $word $sdc]} {
            fault "${level}_$mode.sdc $reason"
        }
    }
    foreach clock [dict get $target clocks] {
        set period [expr {$clock eq "clk_core" ? $core_period : 10000}]
        if {![regexp "create_clock -name $clock -period (\\S+) \\\[get_ports \\{$clock\\}\\\]" $sdc -> found] || $found != $period} {
            fault "${level}_$mode.sdc lacks clock $clock at $period ps"
        }
    }
    if {![regexp "set_case_analysis $scan_enable \\\[get_ports \\{scan_en\\}\\\]" $sdc]} {
        fault "${level}_$mode.sdc does not hold scan_en at $scan_enable"
    }
    # A port that the mode holds constant needs no delay. The timing views are written in the
    # functional mode, so its constants carry no arc there.
    set constants {}
    foreach {line port} [regexp -all -inline -line {^set_case_analysis [01] \[get_ports \{(\S+)\}\]$} $sdc] {
        lappend constants $port
    }
    if {$mode eq "func"} {
        set case_values $constants
    }
    foreach {command direction} {set_input_delay input set_output_delay output} {
        foreach side {-max -min} {
            set delayed {}
            foreach {line options port} [regexp -all -inline -line "^$command \\S+ (.*)\\\[get_ports \\{(\[^\}\]+)\\}\\\]\$" $sdc] {
                if {[string first $side $options] >= 0 || ([string first -max $options] < 0 && [string first -min $options] < 0)} {
                    dict set delayed $port 1
                }
            }
            set missing {}
            dict for {port port_direction} $ports {
                if {$port_direction ne $direction || $port in [dict get $target clocks] || $port in $constants} continue
                if {![dict exists $delayed $port]} { lappend missing $port }
            }
            if {[llength $missing]} {
                fault "${level}_$mode.sdc: [llength $missing] ${direction}s without $command $side, first: [lrange $missing 0 4]"
            }
        }
    }
}
puts "constraints: func and shift, plain commands, every port delayed both ways"

# TIMING VIEWS
# Each corner's Liberty has the block's pins, the clock tree path on each clock, a setup and hold
# arc and a load on each input, and a load-dependent arc from a clock to each output.
proc pin_groups {text} {
    set groups {}
    set start 0
    while {[set start [string first {pin("} $text $start]] >= 0} {
        set name_end [string first {")} $text $start]
        set name [string range $text [expr {$start + 5}] [expr {$name_end - 1}]]
        set open [string first "\{" $text $name_end]
        set depth 0
        for {set index $open} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} break
            }
        }
        dict set groups $name [string range $text $open $index]
        set start $index
    }
    return $groups
}

foreach {corner conditions} $corners {
    set name ${level}_$corner.lib
    set liberty [read_view $name]
    if {$liberty eq ""} continue
    if {![regexp "library \\(${level}_$corner\\)" $liberty] || ![regexp "cell \\(\"?$level\"?\\)" $liberty]} {
        fault "$name is not library ${level}_$corner with cell $level"
    }
    lassign $conditions voltage temperature
    if {![regexp {nom_voltage\s*:\s*(\S+);} $liberty -> found_voltage] || $found_voltage != $voltage
            || ![regexp {nom_temperature\s*:\s*(\S+);} $liberty -> found_temperature] || $found_temperature != $temperature} {
        fault "$name is not at $voltage V and $temperature C"
    }
    set templates {}
    foreach {group template variable} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*(\w+);} $liberty] {
        dict set templates $template $variable
    }
    set pins [pin_groups $liberty]
    same_set "$name pins" $signal_ports $level.v [lsearch -all -inline -not -regexp [dict keys $pins] {^(VDD|VSS)$}] $name
    set arcs 0
    dict for {pin body} $pins {
        if {$pin in {VDD VSS} || ![dict exists $ports $pin]} continue
        set types [regexp -all -inline {timing_type : (\w+);} $body]
        set types [lmap {match type} $types {set type}]
        regexp {capacitance : ([\d.]+);} $body -> load
        if {$pin in [dict get $target clocks]} {
            if {![regexp {clock : true;} $body] || "min_clock_tree_path" ni $types || "max_clock_tree_path" ni $types} {
                fault "clock $pin in $name has no clock tree path"
            }
            set tree {}
            foreach {match side edge delay} [regexp -all -inline {(min|max)_clock_tree_path;\s+cell_(rise|fall)\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $body] {
                dict set tree $side $edge $delay
                if {$delay <= 0} { fault "clock $pin in $name has a clock tree path of $delay ps" }
            }
            foreach edge {rise fall} {
                if {[dict exists $tree min $edge] && [dict exists $tree max $edge] && [dict get $tree min $edge] > [dict get $tree max $edge]} {
                    fault "clock $pin in $name has an early $edge clock tree path ([dict get $tree min $edge] ps) later than its late one ([dict get $tree max $edge] ps)"
                }
            }
            if {[dict exists $tree min rise] && [dict exists $tree max rise]} {
                lappend clock_trees "$pin $corner [dict get $tree min rise] to [dict get $tree max rise] ps"
            }
        } elseif {[dict get $ports $pin] eq "input"} {
            if {$pin in $case_values} {
                if {[llength $types]} { fault "$pin in $name has arcs although the mode holds it constant" }
                continue
            }
            if {"setup_rising" ni $types || ("hold_rising" ni $types && $pin ni [dict get $target resets])} {
                fault "input $pin in $name lacks a setup or hold arc ($types)"
            }
            if {![info exists load] || $load <= 0} {
                fault "input $pin in $name has no load"
            }
        } else {
            if {$pin in $tied} {
                if {[llength $types]} { fault "tied output $pin in $name has arcs" }
                continue
            }
            if {"rising_edge" ni $types} {
                fault "output $pin in $name has no arc from a clock"
            } elseif {![regexp {rising_edge;\s+cell_rise\((\w+)\)} $body -> template] || ![dict exists $templates $template]
                    || [dict get $templates $template] ne "total_output_net_capacitance"} {
                fault "output $pin in $name has an arc that does not depend on its load"
            }
        }
        incr arcs [llength $types]
        unset -nocomplain load
    }
    puts "timing view $corner: [dict size $pins] pins, $arcs arcs, at $voltage V and $temperature C"
}
puts "timing views: clock tree paths (rise) [join $clock_trees {, }]"
if {[llength $tied]} {
    puts "timing views: tied outputs without arcs: [join $tied {, }]"
}

# PARASITICS
foreach corner [dict keys $corners] {
    set name ${level}_$corner.spef
    set spef [read_view $name]
    if {$spef eq ""} continue
    if {![regexp "\\*DESIGN \"$level\"" $spef]} {
        fault "$name is not for design $level"
    }
    set names {}
    foreach {line index mapped} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef 0 [string first "\n*PORTS" $spef]]] {
        dict set names "*$index" $mapped
    }
    set section [string range $spef [string first "\n*PORTS" $spef] [string first "\n*D_NET" $spef]]
    set spef_ports {}
    foreach {line port} [regexp -all -inline -line {^(\S+) [IOB]\s*$} $section] {
        lappend spef_ports [expr {[dict exists $names $port] ? [dict get $names $port] : $port}]
    }
    same_set "$name ports" $signal_ports $level.v $spef_ports $name
    set nets [regexp -all -line {^\*D_NET } $spef]
    set ends [regexp -all -line {^\*END\s*$} $spef]
    if {$nets == 0 || $nets != $ends} {
        fault "$name has $nets nets and $ends ends"
    }
    puts "parasitics $corner: $nets nets"
}

# SCAN
set scan [read_view ${level}_scan.txt]
set chained 0
set chains 0
foreach {line number length} [regexp -all -inline -line {^chain (\d+) from scan_in\[\d+\] to scan_out\[\d+\] clock \w+ length (\d+) inverted [01]$} $scan] {
    set listed [regexp -all -line {^\s+\d+ [01] [01] SDFH\S+ \S+$} [lindex [regexp -inline "\nchain $number from .*?\nend chain $number\n" $scan] 0]]
    if {$listed != $length} {
        fault "scan chain $number lists $listed flops for a length of $length"
    }
    incr chained $length
    incr chains
}
set flops [regexp -all -line {^ +SDFH\w+ } $netlist]
if {$level eq "prefilter"} {
    set channel [open [file join $engine_views engine.v]]
    set engine_flops [regexp -all -line {^ +SDFH\w+ } [read $channel]]
    close $channel
    incr flops [expr {[regexp -all -line {^ +engine } $netlist] * $engine_flops}]
}
if {$chains != [dict get $target chains] || $chained != $flops || $flops == 0} {
    fault "scan description: $chains chains with $chained flops, against [dict get $target chains] chains and $flops scan flops in the netlists"
}
puts "scan: $chains chains, $chained flops, as in the netlists"

# LAYOUT
# The GDS holds a structure of the block's name, and the top holds the engine's too.
set path [file join $views $level.gds]
if {![file exists $path] || [file size $path] < 1000} {
    fault "$level.gds is missing or empty"
} else {
    set channel [open $path rb]
    set gds [read $channel]
    close $channel
    if {[string range $gds 0 3] ne "\x00\x06\x00\x02"} {
        fault "$level.gds does not begin with a GDS header"
    }
    set structures [expr {$level eq "prefilter" ? {prefilter engine} : {engine}}]
    foreach structure $structures {
        set padded [expr {[string length $structure] % 2 ? "$structure\x00" : $structure}]
        set record [binary format S [expr {[string length $padded] + 4}]]\x06\x06$padded
        if {[string first $record $gds] < 0} {
            fault "$level.gds has no structure $structure"
        }
    }
    puts "layout: [file size $path] bytes, structures $structures"
}

if {[llength $faults]} {
    puts "VIEWS FAIL $level: [llength $faults] faults"
    foreach text $faults {
        puts "  $text"
    }
    exit 1
}
puts "VIEWS PASS $level"
