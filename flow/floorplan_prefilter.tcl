source $::env(FLOW_DIR)/util.tcl

read_views
read_verilog $out/synth.v
link_design $top_module
read_constraints $constraints

# DIE
# Two rows of engines face the spine channel, with margins north and south. The width follows from
# the 4:1 outline, and what the columns and gaps leave over is split between the two end zones.
set block [ord::get_db_block]
set engine_master [[ord::get_db] findMaster engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set die_height [expr {2 * $engine_height + $spine_channel + 2 * $margin_y}]
set die_width [expr {$aspect_ratio * $die_height}]
set track 0.048
set columns_width [expr {$columns * $engine_width + ($columns - 1) * $column_gap}]
set west_zone [expr {floor(($die_width - $columns_width) / 2 / $track) * $track}]
puts [format "Die %.3f x %.3f um, engines %.3f x %.3f um, end zones %.3f and %.3f um" \
    $die_width $die_height $engine_width $engine_height $west_zone \
    [expr {$die_width - $columns_width - $west_zone}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset_x $core_inset_y \
        [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# ENGINES
# Engine 2c is the upper one of column c (R0), engine 2c+1 the lower one, mirrored (MX), so both
# port edges face the spine. Columns step by the engine width and one gap, which keeps every
# engine's pins on M5 tracks.
set lower_y $margin_y
set upper_y [expr {$margin_y + $engine_height + $spine_channel}]
proc column_x {column} {
    global west_zone engine_width column_gap
    return [expr {$west_zone + $column * ($engine_width + $column_gap)}]
}
set placed 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $engine_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $engine_pattern $name -> number]} {
        error "engine $name does not match $engine_pattern"
    }
    set column [expr {$number / 2}]
    if {$number % 2 == 0} {
        $inst setOrient R0
        set y $upper_y
    } else {
        $inst setOrient MX
        set y $lower_y
    }
    $inst setLocation [ord::microns_to_dbu [column_x $column]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 2 * $columns} {
    error "$placed engines found, [expr {2 * $columns}] expected"
}

# SPINE CHANNEL
# The channel between the engine rows is wiring, but for a band of rows along its middle that
# holds the spine stages and merge nodes under the engine pins they serve. Above and below the
# band the channel has no rows, and placement blockages keep repair out.
set spine_low [expr {$lower_y + $engine_height}]
set spine_high [expr {$spine_low + $spine_channel}]
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set channel_west [ord::microns_to_dbu [column_x 0]]
set channel_east [ord::microns_to_dbu [expr {[column_x [expr {$columns - 1}]] + $engine_width}]]

# ROWS AND TAPS
# The rows across the channel outside the band are split, keeping their parts in the end zones.
# Rows in the column gaps are under 14 um, where tapcell places nothing, so they get their taps by
# script.
set site_width_dbu [ord::microns_to_dbu $site_width]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $spine_low] || [$box yMin] >= [ord::microns_to_dbu $spine_high]} continue
    set row_centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend channel_rows [list [expr {abs($row_centre - $spine_centre)}] $row]
}
set band_rows {}
foreach entry [lrange [lsort -real -index 0 $channel_rows] 0 [expr {$spine_rows - 1}]] {
    lappend band_rows [lindex $entry 1]
}
set band_low [tcl::mathfunc::min {*}[lmap row $band_rows {[$row getBBox] yMin}]]
set band_high [tcl::mathfunc::max {*}[lmap row $band_rows {[$row getBBox] yMax}]]
foreach entry $channel_rows {
    set row [lindex $entry 1]
    if {$row in $band_rows} continue
    set box [$row getBBox]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    lassign [list [$box xMin] [$box xMax] [$box yMin]] row_west row_east row_y
    odb::dbRow_destroy $row
    set west_sites [expr {($channel_west - $row_west) / $site_width_dbu}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_west $row_y $orient HORIZONTAL $west_sites $site_width_dbu
    }
    set east_start [expr {$row_west + (($channel_east - $row_west + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
    set east_sites [expr {($row_east - $east_start) / $site_width_dbu}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width_dbu
    }
}
odb::dbBlockage_create $block $channel_west [ord::microns_to_dbu $spine_low] $channel_east $band_low
odb::dbBlockage_create $block $channel_west $band_high $channel_east [ord::microns_to_dbu $spine_high]
puts [format "Spine band: %d rows, y %.3f to %.3f um" [llength $band_rows] [ord::dbu_to_microns $band_low] \
    [ord::dbu_to_microns $band_high]]
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
add_missing_taps

# SCAN FLOPS
swap_scan_flops

# SPINE FLOPS
# Stage c serves column c from the band. Each flop goes as near as the band allows to the mean x of
# the engine pins on its nets, which puts a data bit under its two wr_data pins; a flop without an
# engine pin goes to the column's middle. The flops are placed in order of that x, each in the band
# row where it lands nearest, and held there through global placement. The merge nodes are left
# to the placer, which spreads them along the band around the record pins.
set core [$block getCoreArea]
proc engine_pin_x {inst column} {
    global engine_pattern
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D QN}} continue
        lappend nets $net
        if {[[$iterm getMTerm] getName] eq "QN"} {
            lappend nets {*}[through_inverters $net]
        }
    }
    set sum 0
    set count 0
    foreach net $nets {
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {![[$owner getMaster] isBlock]} continue
            if {![regexp $engine_pattern [string map {\\ {}} [$owner getName]] -> number] || $number / 2 != $column} continue
            set box [$other getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# The scan flops have only QN, so synthesis puts an inverter between a flop and its engine pins.
proc through_inverters {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(INV|BUF)} [$master getName]]} continue
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend found [$iterm getNet]
            }
        }
    }
    return $found
}

set tap_spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box yMin] >= $band_low && [$box yMax] <= $band_high} {
        dict lappend tap_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
for {set column 0} {$column < $columns} {incr column} {
    set middle [ord::microns_to_dbu [expr {[column_x $column] + $engine_width / 2}]]
    set flops {}
    set pattern [string map [list (\\d+) $column] $spine_pattern]
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set x [engine_pin_x $inst $column]
        lappend flops [list [expr {$x eq "" ? $middle : $x}] [string map {\\ {}} [$inst getName]] $inst]
    }
    if {![llength $flops]} {
        error "no flops match $pattern"
    }
    # Each row fills from the west, so a flop may land east of its mark but never west of a
    # neighbour placed before it.
    set frontier {}
    foreach row $band_rows {
        dict set frontier [[$row getBBox] yMin] [ord::microns_to_dbu [column_x $column]]
    }
    set displacement 0
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $flops]] {
        lassign $entry target name inst
        set width [[$inst getMaster] getWidth]
        set mark [expr {$target - $width / 2}]
        set best {}
        foreach row $band_rows {
            set y [[$row getBBox] yMin]
            set x [expr {max($mark, [dict get $frontier $y])}]
            set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
            set moved 1
            while {$moved} {
                set moved 0
                if {[dict exists $tap_spans $y]} {
                    foreach span [dict get $tap_spans $y] {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set x [lindex $span 1]
                            set moved 1
                        }
                    }
                }
            }
            set cost [expr {abs($x - $mark) + abs($y + [[$row getBBox] dy] / 2 - [ord::microns_to_dbu $spine_centre])}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $row] }
        }
        lassign $best cost x row
        if {$x + $width > [ord::microns_to_dbu [expr {[column_x $column] + $engine_width}]]} {
            error "band of column $column is full at $name"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict set frontier [[$row getBBox] yMin] [expr {$x + $width}]
        set displacement [expr {max($displacement, abs($x - $mark))}]
    }
    puts [format "Column %d: %d spine flops in the band, at most %.1f um from their mark" $column \
        [llength $flops] [ord::dbu_to_microns $displacement]]
}

# PINS
# Fail rows enter on the west edge and results leave on the east edge, both centred on the spine.
# Ring, clock, reset and scan pins are on the south edge under the middle gap. The ring station
# and the counter snapshot then sit midway between the dispatcher's events in the west and the
# output stage's events in the east. The scan pins of the outer columns' engines are under the
# next gap inwards instead, since a chain's output from an outer column missed its budget from
# the middle gap. Pins under a column would bring their nets across an engine, which the global
# router lays on M3 over the engine's obstruction rather than on M7.
proc place_edge_pins {names edge centre layer} {
    global pin_pitch die_width
    set span [expr {[llength $names] * $pin_pitch}]
    set start [expr {$centre - $span / 2}]
    set index 0
    foreach name $names {
        set along [expr {0.012 + round(($start + ($index + 0.5) * $pin_pitch - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west  { set location [list 0.144 $along]; set size {0.288 0.024} }
            east  { set location [list [expr {$die_width - 0.144}] $along]; set size {0.288 0.024} }
            south { set location [list $along 0.144]; set size {0.024 0.288} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
place_edge_pins [port_names {fr_valid fr_ready fr_first fr_last fr_tag* fr_row* fr_data*}] west $spine_y $edge_pin_layer
place_edge_pins [port_names {res_valid res_ready res_data*}] east $spine_y $edge_pin_layer
set middle_gap [expr {[column_x [expr {$columns / 2}]] - $column_gap / 2}]
set middle_scan {}
foreach {clock first count} $scan_chains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        lappend middle_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
for {set column 0} {$column < $columns} {incr column} {
    set column_scan {}
    for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
        lappend column_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$column == 0} {
        place_edge_pins [port_names $column_scan] south [expr {[column_x 1] - $column_gap / 2}] $south_pin_layer
    } elseif {$column == $columns - 1} {
        place_edge_pins [port_names $column_scan] south [expr {[column_x $column] - $column_gap / 2}] $south_pin_layer
    } else {
        lappend middle_scan {*}$column_scan
    }
}
place_edge_pins [port_names [concat {clk_ring rst_ring_n ring_* clk_core rst_core_n scan_en} $middle_scan]] south \
    $middle_gap $south_pin_layer

# FR_READY GATES
# fr_ready is closed by the core reset synchronizer's output and by config_held, whose reset the
# synchronizer drives. The placer put them between the west pins and the loads of core_reset,
# where the port missed its budget, so they are fixed at the west core edge level with the pin.
# The request synchronizer and acknowledge flop that set config_held go with it, since the
# placer drew them to the ring station in the middle of the south margin and the take signal
# then crossed the die and back within a cycle. So do the configuration words that the take
# loads, which the placer drew halfway to the ring station. The request and the held words are
# crossings, bounded by a full period.
set ready_box [lindex [[lindex [[$block findBTerm fr_ready] getBPins] 0] getBoxes] 0]
set ready_y [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]
set gate_flops {}
foreach inst [$block getInsts] {
    if {[regexp $ready_gate_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend gate_flops $inst
    }
}
if {[llength $gate_flops] != $ready_gate_count} {
    error "[llength $gate_flops] flops match $ready_gate_pattern, $ready_gate_count expected"
}
set ready_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] != [$core xMin]} continue
    if {$ready_row eq "" || abs([$box yMin] - $ready_y) < abs([[$ready_row getBBox] yMin] - $ready_y)} {
        set ready_row $row
    }
}
set box [$ready_row getBBox]
set x [$box xMin]
foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isPlaced] && [$other yMin] == [$box yMin] && [$other xMin] == $x} {
        set x [$other xMax]
    }
}
foreach inst $gate_flops {
    $inst setOrient [$ready_row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "fr_ready gates at x %.2f um, y %.2f um" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

# RESET FIRST STAGES
# rst_core_n enters under the middle gap, and its synchronizers end at opposite edges of the die.
# Their first stages are fixed in the band at the middle gap, so that the asynchronous input stays
# within its bound and each first stage reaches its second stage along the channel, within a full
# cycle. From the pin itself the wires to the second stages crossed the engines.
set reset_x [ord::microns_to_dbu $middle_gap]
set reset_y [ord::microns_to_dbu $spine_centre]
set stage_flops {}
foreach inst [$block getInsts] {
    if {[regexp $reset_stage_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend stage_flops $inst
    }
}
if {[llength $stage_flops] != $reset_stage_count} {
    error "[llength $stage_flops] flops match $reset_stage_pattern, $reset_stage_count expected"
}
set reset_row ""
foreach row $band_rows {
    set box [$row getBBox]
    if {$reset_x < [$box xMin] || $reset_x > [$box xMax]} continue
    if {$reset_row eq "" || abs([$box yMin] - $reset_y) < abs([[$reset_row getBBox] yMin] - $reset_y)} {
        set reset_row $row
    }
}
set box [$reset_row getBBox]
set x [expr {[$box xMin] + (($reset_x - [$box xMin]) / $site_width_dbu) * $site_width_dbu}]
foreach inst $stage_flops {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
        set moved 0
        foreach other [$block getInsts] {
            if {![$other isPlaced] || $other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] \
                    && [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
                set x [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
                set moved 1
            }
        }
    }
    $inst setOrient [$reset_row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    # Room to upsize and pad each flop in place
    set x [expr {$x + 3 * $width}]
}
puts [format "Reset first stages at x %.2f um, y %.2f um" [ord::dbu_to_microns $reset_x] [ord::dbu_to_microns [$box yMin]]]

save_stage floorplan
