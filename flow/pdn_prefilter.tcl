source $::env(FLOW_DIR)/util.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The cell rails rise through M5 and M6 in the end zones and gaps. M7 stripes cross the engines'
# M6 straps, and the M8 and M9 mesh carries the supply from the bumps. Each rail's M9 straps lie
# under its bump columns, 50 um apart, with the other rail's halfway between.
# Each engine draws about 78 mA, which the drop analysis takes in at the engine's centre, so the
# M7 and M8 pitches are halved from a plain cell grid and three M9 straps run under each 16 um
# bump. M8 and M9 are limited to 2 um in width.
set bump_pitch 50.0
set bump_offset 25.0
set bump_straps {-4.5 0.0 4.5}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
foreach shift $bump_straps {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$bump_pitch / 2 - 2.0}] \
        -pitch $bump_pitch -offset [expr {$bump_offset - 1.0 + $shift}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# Each engine's M6 supply straps are its pins. The top's M7 stripes land on them.
define_pdn_grid -name engines -macro -cells engine -voltage_domains CORE \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# BUMPS
# Supply enters at 16 um bumps, 50 um apart for each rail, one column of them over each group of
# three M9 straps. The feed points for the drop analysis are on the straps under the bumps.
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set sources [open $out/power_sources.txt w]
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set columns {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    foreach x [lsort -real -unique $columns] {
        for {set y $bump_offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            puts $sources [format "%s M9 %.3f %.3f" $net_name $x $y]
        }
    }
}
close $sources

save_stage pdn
