source $::env(FLOW_DIR)/util.tcl

# The worst setup path at SS and hold path at FF through each functional port group of the top,
# on its routed database and extraction, with the constraints read after the parasitics, so that
# the port budgets count from the mean arrival over the top's own registers, as at sign-off.
set ::clock_tree_built 1
set corner $::env(CORNER)
read_views $corner
read_db $out/final.odb
read_spef $out/final.spef
read_constraints $constraints

set check [dict get {ss setup ff hold} $corner]
set side [dict get {ss max ff min} $corner]
foreach {direction ports} {from {fr_valid fr_data* fr_row* fr_first fr_last fr_tag*} to fr_ready
        from res_ready to {res_valid res_data*}} {
    set path [lindex [find_timing_paths -path_delay $side -$direction [get_ports $ports]] 0]
    if {$path eq ""} {
        error "no $check path $direction $ports"
    }
    puts [format "%s %s %s: %.1f ps, %s to %s" $check $direction [lindex $ports 0] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
