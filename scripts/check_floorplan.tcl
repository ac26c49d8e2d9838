source $::env(FLOW_DIR)/util.tcl
load_stage $::env(STAGE) ss

# TARGETS
# The specification's floorplan and scan targets, kept apart from the flow's own settings so that
# a wrong setting shows as a miss.
set targets [dict get {
    engine {
        aspect 2.0 utilization 0.48 signal_top M6 supply_top M6 chains {clk_core {0 1}}
        pin_channel_min 14.0 macros 8
    }
    prefilter {
        aspect 4.0 signal_top M7 supply_top M9 supply_layers {M8 M9} chains {clk_core {16} clk_ring {17}}
        spine_channel 12.0 spine_band 5.4 column_gap_max 12.0 engines 8
    }
} $::env(LEVEL)]

# PENDING ROWS
# A miss listed in signoff/pending, under floorplan-LEVEL-ITEM with the item's words joined by
# hyphens, is printed and stays open without failing the run. As in sign-off, a listed item that
# passes fails it, so that the row is removed.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp "^(floorplan-$::env(LEVEL)-\\S+)" $line -> key]} {
            dict set pending $key 0
        }
    }
    close $handle
}

set failures 0
set open 0
proc measured {what value} {
    puts [format "%-44s %s" $what $value]
}
proc check {condition what value target} {
    global failures open pending
    set key "floorplan-$::env(LEVEL)-[string map {" " -} $what]"
    if {[dict exists $pending $key]} {
        dict set pending $key 1
        if {$condition} {
            puts [format "%-44s %-24s FAIL (%s, but listed pending as %s)" $what $value $target $key]
            incr failures
        } else {
            puts [format "%-44s %-24s OPEN (%s, pending as %s)" $what $value $target $key]
            incr open
        }
    } elseif {$condition} {
        puts [format "%-44s %-24s pass (%s)" $what $value $target]
    } else {
        puts [format "%-44s %-24s FAIL (%s)" $what $value $target]
        incr failures
    }
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc near {a b {tolerance 0.001}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE
set aspect [dict get $targets aspect]
check [near [expr {$die_width / $die_height}] $aspect 0.01] "die aspect ratio" \
    [format "%.4f (%.3f x %.3f)" [expr {$die_width / $die_height}] $die_width $die_height] "$aspect:1 within 1%"
check [near [expr {$core_width / $core_height}] $aspect 0.01] "core aspect ratio" \
    [format "%.4f (%.3f x %.3f)" [expr {$core_width / $core_height}] $core_width $core_height] "$aspect:1 within 1%"
check [near $aspect_ratio $aspect] "setting aspect_ratio" $aspect_ratio $aspect

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE"} {
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
}
set core_area [expr {$core_width * $core_height}]
measured "placed utilization (cells and macros)" [format "%.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set share [expr {double($slvt) / $cells}]
check [expr {$share <= 0.35}] "SLVT share of cells" [format "%.1f%% of %d" [expr {100 * $share}] $cells] "at most 35%"
if {[dict exists $targets utilization]} {
    set target [dict get $targets utilization]
    set start [[odb::dbDoubleProperty_find $block start_utilization] getValue]
    check [expr {abs($start - $target) <= 0.01}] "starting utilization" [format "%.1f%%" [expr {100 * $start}]] \
        "[expr {100 * $target}]% within 1 point"
    check [near $utilization $target] "setting utilization" $utilization $target
}

# KEEP-OUTS
# No row, and so no cell, comes within the halo of a macro or an engine.
set keepout_misses 0
set nearest 1e9
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $blocks {
        set other [$inst getBBox]
        set gap_x [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
        set gap_y [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
        set distance [um [expr {max($gap_x, $gap_y)}]]
        set nearest [expr {min($nearest, $distance)}]
    }
}
set halo [expr {[info exists macro_halo] ? $macro_halo : $block_halo}]
check [expr {$nearest >= $halo - 0.001}] "nearest row to a macro or block" [format "%.3f um" $nearest] "at least $halo um"

# ROUTING LAYERS
proc layer_rank {layer} {
    return [lsearch {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} $layer]
}
set signal_top [lindex [split $signal_layers -] end]
check [expr {$signal_top eq [dict get $targets signal_top]}] "setting signal_layers" $signal_layers \
    "up to [dict get $targets signal_top]"
set highest_pin M1
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_rank $layer] > [layer_rank $highest_pin]} { set highest_pin $layer }
        }
    }
}
check [expr {[layer_rank $highest_pin] <= [layer_rank [dict get $targets signal_top]]}] \
    "highest signal pin layer" $highest_pin "up to [dict get $targets signal_top]"
set supply_layers_used {}
set supply_top M1
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            lappend supply_layers_used $layer
            if {[layer_rank $layer] > [layer_rank $supply_top]} { set supply_top $layer }
        }
    }
}
set supply_layers_used [lsort -unique $supply_layers_used]
check [expr {$supply_top eq [dict get $targets supply_top]}] "highest supply layer" "$supply_top ($supply_layers_used)" \
    [dict get $targets supply_top]
if {[dict exists $targets supply_layers]} {
    foreach layer [dict get $targets supply_layers] {
        check [expr {$layer in $supply_layers_used}] "supply straps on $layer" [expr {$layer in $supply_layers_used ? "yes" : "no"}] "present"
    }
}

# PINS
proc pin_box {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc pin_edge {port} {
    global die
    lassign [pin_box $port] x0 y0 x1 y1
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    return inside
}

if {$::env(LEVEL) eq "engine"} {
    # Every port on the south edge, each wr_data bit under its slice, the rest in the middle.
    set off_edge {}
    set off_slice {}
    set off_middle {}
    set middle [expr {[um [$core xMin]] + $core_width / 2}]
    set slice_width [expr {$core_width / 4}]
    set middle_band 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        if {[pin_edge $port] ne "south"} { lappend off_edge $name }
        lassign [pin_box $port] x0 y0 x1 y1
        set x [um [expr {($x0 + $x1) / 2}]]
        if {[regexp {^wr_data\[(\d+)\]$} $name -> bit]} {
            set slice [expr {$bit / 64}]
            set low [expr {[um [$core xMin]] + $slice * $slice_width}]
            if {$x < $low || $x > $low + $slice_width} { lappend off_slice $name }
        } else {
            set middle_band [expr {max($middle_band, abs($x - $middle))}]
            if {abs($x - $middle) > 0.1 * $core_width} { lappend off_middle $name }
        }
    }
    check [expr {![llength $off_edge]}] "ports off the south edge" [llength $off_edge] "none"
    check [expr {![llength $off_slice]}] "wr_data bits outside their slice" [llength $off_slice] "none"
    check [expr {![llength $off_middle]}] "control ports outside the middle" \
        [format "%d (within %.1f um of centre)" [llength $off_middle] $middle_band] "none beyond 10% of the width"

    # MACROS
    # Slice k: A_k mirrored at its west boundary, B_k upright at its east boundary, pins facing
    # the channel between them, and both flush with the north core edge.
    set faults {}
    set channels {}
    set slices {}
    foreach inst $blocks {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $macro_pattern $name -> buffer slice]} {
            lappend faults "$name unmatched"
            continue
        }
        set box [$inst getBBox]
        dict set slices $slice $buffer $box
        set expected [expr {$buffer == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} { lappend faults "$name is [$inst getOrient], not $expected" }
        if {[$box yMax] != [$core yMax]} { lappend faults "$name is not flush with the north core edge" }
        if {![near [expr {fmod([um [$box yMin]], 0.048)}] 0.0] && ![near [expr {fmod([um [$box yMin]], 0.048)}] 0.048]} {
            lappend faults "$name pins are off the M4 tracks"
        }
        set boundary [expr {[um [$core xMin]] + ($slice + ($buffer == 0 ? 0 : 1)) * $slice_width}]
        set edge [um [expr {$buffer == 0 ? [$box xMin] : [$box xMax]}]]
        if {abs($edge - $boundary) > $site_width} { lappend faults "$name is [format %.3f [expr {$edge - $boundary}]] um off its slice boundary" }
        if {fmod(round(($edge - [um [$core xMin]]) * 1000), round($site_width * 1000)) != 0} {
            lappend faults "$name outer edge is off the site grid"
        }
    }
    check [expr {[llength $blocks] == [dict get $targets macros]}] "macros" [llength $blocks] [dict get $targets macros]
    check [expr {![llength $faults]}] "macro orientation and position" \
        [expr {[llength $faults] ? [lindex $faults 0] : "as planned"}] "A_k MY west, B_k R0 east, flush north"
    set narrowest 1e9
    dict for {slice pair} $slices {
        if {[dict size $pair] != 2} continue
        set width [um [expr {[[dict get $pair 1] xMin] - [[dict get $pair 0] xMax]}]]
        set narrowest [expr {min($narrowest, $width)}]
    }
    check [expr {$narrowest >= [dict get $targets pin_channel_min]}] "narrowest pin channel" \
        [format "%.2f um" $narrowest] "at least [dict get $targets pin_channel_min] um"
} else {
    # Fail rows west, results east, everything else south.
    set misplaced {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        set expected [expr {[string match fr_* $name] ? "west" : [string match res_* $name] ? "east" : "south"}]
        if {[pin_edge $port] ne $expected} { lappend misplaced "$name on [pin_edge $port]" }
    }
    check [expr {![llength $misplaced]}] "ports off their edge" \
        [expr {[llength $misplaced] ? [lindex $misplaced 0] : 0}] "fr west, res east, others south"

    # ENGINES
    set faults {}
    set columns_found {}
    foreach inst $blocks {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $engine_pattern $name -> number]} { lappend faults "$name unmatched"; continue }
        set expected [expr {$number % 2 ? "MX" : "R0"}]
        if {[$inst getOrient] ne $expected} { lappend faults "$name is [$inst getOrient], not $expected" }
        dict set columns_found [expr {$number / 2}] [expr {$number % 2}] [$inst getBBox]
    }
    set rows_faults 0
    set gaps {}
    set spine {}
    dict for {column pair} $columns_found {
        set upper [dict get $pair 0]
        set lower [dict get $pair 1]
        if {[$upper xMin] != [$lower xMin]} { lappend faults "column $column is not aligned" }
        if {[$upper yMin] <= [$lower yMax]} { lappend faults "column $column: engine [expr {2 * $column}] is not the upper one" }
        lappend spine [um [expr {[$upper yMin] - [$lower yMax]}]]
        if {[dict exists $columns_found [expr {$column + 1}]]} {
            set next [dict get $columns_found [expr {$column + 1}] 0]
            lappend gaps [um [expr {[$next xMin] - [$upper xMax]}]]
            if {[$next xMin] <= [$upper xMax]} { lappend faults "column [expr {$column + 1}] is not east of column $column" }
        }
    }
    check [expr {[llength $blocks] == [dict get $targets engines]}] "engines" [llength $blocks] [dict get $targets engines]
    check [expr {![llength $faults]}] "engine orientation and order" \
        [expr {[llength $faults] ? [lindex $faults 0] : "as planned"}] "2c upper R0, 2c+1 lower MX, west to east"
    set widest [tcl::mathfunc::max {*}$gaps]
    check [expr {$widest <= [dict get $targets column_gap_max] + 0.001}] "widest column gap" [format "%.3f um" $widest] \
        "at most [dict get $targets column_gap_max] um"
    set spine_min [tcl::mathfunc::min {*}$spine]
    set spine_max [tcl::mathfunc::max {*}$spine]
    check [expr {[near $spine_min [dict get $targets spine_channel]] && [near $spine_max [dict get $targets spine_channel]]}] \
        "spine channel height" [format "%.3f to %.3f um" $spine_min $spine_max] "[dict get $targets spine_channel] um"

    # Spine stage c sits in the band of rows along the middle of the channel, under column c.
    set upper0 [dict get $columns_found 0 0]
    set lower0 [dict get $columns_found 0 1]
    set last [dict get $columns_found [expr {[dict size $columns_found] - 1}] 0]
    set channel_low [$lower0 yMax]
    set channel_high [$upper0 yMin]
    # The band's rows sit on the row grid, up to a row height off the channel's centre line.
    set half_band [ord::microns_to_dbu [expr {[dict get $targets spine_band] / 2 + 0.27}]]
    set band_low [expr {($channel_low + $channel_high) / 2 - $half_band}]
    set band_high [expr {($channel_low + $channel_high) / 2 + $half_band}]
    set outside 0
    set counted 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $spine_pattern $name -> column] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        incr counted
        set box [$inst getBBox]
        set engine [dict get $columns_found $column 0]
        if {[$box xMin] < [$engine xMin] || [$box xMax] > [$engine xMax] || [$box yMin] < $band_low || [$box yMax] > $band_high} {
            incr outside
        }
    }
    check [expr {$counted > 0 && $outside == 0}] "spine flops outside their column's band" "$outside of $counted" "none"

    # A flop that drives wr_data pins sits under them. Its QN reaches them through an inverter.
    set off_pins 0
    set with_pins 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $spine_pattern $name] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} continue
        set nets [list $output]
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
                lappend nets [[[$load getInst] findITerm Y] getNet]
            }
        }
        set pins {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock] && [string match wr_data* [[$iterm getMTerm] getName]]} {
                    set pin_box [$iterm getBBox]
                    lappend pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
                }
            }
        }
        if {![llength $pins]} continue
        incr with_pins
        set box [$inst getBBox]
        set distance [um [expr {round(abs(([$box xMin] + [$box xMax]) / 2.0 - [tcl::mathop::+ {*}$pins] / [llength $pins]))}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 5.0} { incr off_pins }
    }
    check [expr {$with_pins > 0 && $off_pins == 0}] "spine flops over 5 um from their wr_data pins" \
        [format "%d of %d (farthest %.1f um)" $off_pins $with_pins $farthest] "none"

    # The channel holds rows only in its band.
    set in_spine 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $channel_low && [$box yMin] < $channel_high &&
            [$box xMax] > [$upper0 xMin] && [$box xMin] < [$last xMax] &&
            ([$box yMin] < $band_low || [$box yMax] > $band_high)} { incr in_spine }
    }
    check [expr {$in_spine == 0}] "rows in the spine channel outside the band" $in_spine "none"
}

# SCAN
# Every flop but the synchronizer stages is a scan flop, each chain runs from its scan_in to its
# scan_out through flops of one clock, and together the chains hold every scan flop.
set sync_flops [read_sync_flops]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master] && [string map {\\ {}} [$inst getName]] ni $sync_flops} {
        lappend plain [$inst getName]
    }
}
check [expr {![llength $plain]}] "flops left without scan" [llength $plain] "none but [llength $sync_flops] synchronizer flops"

# The scan inputs and output ports that a net reaches, through buffers.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend loads {*}[net_loads [$term getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { lappend loads [list port [$port getName]] }
    }
    return $loads
}

set chained 0
dict for {clock chains} [dict get $targets chains] {
    set domain {}
    foreach cell [all_registers -clock $clock -cells] { dict set domain [[sta::sta_to_db_inst $cell] getName] 1 }
    foreach chain $chains {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set fault ""
        while {$length <= [llength $scan_flops]} {
            set loads [net_loads $net]
            if {[list port "scan_out\[$chain\]"] in $loads} break
            set next [lsearch -all -inline -index 0 $loads flop]
            if {[llength $next] != 1} { set fault "[llength $next] scan inputs after $length flops"; break }
            set flop [lindex $next 0 1]
            if {![dict exists $domain [$flop getName]]} { set fault "[$flop getName] is not on $clock"; break }
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$length > [llength $scan_flops]} { set fault "the chain loops" }
        set chained [expr {$chained + $length}]
        check [expr {$fault eq ""}] "scan chain $chain ($clock)" \
            [expr {$fault eq "" ? "$length flops" : $fault}] "scan_in to scan_out, one clock"
    }
}
check [expr {$chained == [llength $scan_flops]}] "scan flops on the chains" "$chained of [llength $scan_flops]" "all"

dict for {key checked} $pending {
    if {!$checked} {
        puts "$key is listed pending but names no item of this check"
        incr failures
    }
}

puts ""
if {$failures} {
    puts "check_floorplan: $failures targets missed"
    exit 1
}
if {$open} {
    puts "check_floorplan: every target met but $open listed pending"
} else {
    puts "check_floorplan: every target met"
}
