source $::env(FLOW_DIR)/util.tcl

# One corner a session, as for the engine. read_views pairs each block with its SS and FF views
# only, so the engine's abstract and its view of this corner are read here.
set corner $::env(CORNER)
set timing_views 1
set ::clock_tree_built 1
set block_views {}
read_views $corner
read_lef $engine_dir/engine.lef
read_liberty -corner $corner $engine_dir/engine_$corner.lib
read_db $out/final.odb
read_spef $out/final.spef
read_constraints $constraints
write_timing_model -library_name ${top_module}_$corner $out/${top_module}_$corner.lib

# CLOCK TREE PATHS
# The model takes the top's tree only as far as the engine clock pins, and at FF it gave a
# clk_core minimum later than its maximum. Each clock's earliest and latest sink, with the
# engines' own trees from their view, replace the figures it wrote.
proc liberty_value {text type transition} {
    set pattern [string map [list TYPE $type TRANSITION $transition] \
        {timing_type : TYPE;\s*(?:cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*)?TRANSITION\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "no $type $transition in the engine's view"
    }
    return $value
}
set engine_file [open $engine_dir/engine_$corner.lib]
set engine_text [read $engine_file]
close $engine_file
set model_file [open $out/${top_module}_$corner.lib]
set model_text [read $model_file]
close $model_file

set engine_pins [get_pins -of_objects [get_cells -filter "ref_name == engine" *] -filter "name == clk_core"]
foreach clock {clk_core clk_ring} {
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "engine"} { lappend registers $pin }
    }
    set pin_start [string first "pin(\"$clock\")" $model_text]
    if {$pin_start < 0} {
        error "no pin $clock in the timing model"
    }
    # Arrivals of the falling edge count from that edge, half a period in, as both clocks are
    # symmetric.
    set edges [dict create rise 0.0 fall [expr {[get_property [get_clocks $clock] period] / 2}]]
    foreach {side transition} {min rise min fall max rise max fall} {
        set edge [dict get $edges $transition]
        set values {}
        foreach pin $registers {
            lappend values [expr {[get_property $pin arrival_${side}_$transition] - $edge}]
        }
        if {$clock eq "clk_core"} {
            set inside [liberty_value $engine_text ${side}_clock_tree_path cell_$transition]
            foreach pin $engine_pins {
                lappend values [expr {[get_property $pin arrival_${side}_$transition] - $edge + $inside}]
            }
        }
        set value [format %.5f [tcl::mathfunc::$side {*}$values]]
        set pattern [string map [list TYPE ${side}_clock_tree_path TRANSITION cell_$transition] \
            {(timing_type : TYPE;\s*(?:cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*)?TRANSITION\(scalar\) \{\s*values\(")[0-9.]+}]
        if {![regsub -start $pin_start $pattern $model_text "\\1$value" model_text]} {
            error "no ${side}_clock_tree_path cell_$transition for $clock in the timing model"
        }
        puts "$clock ${side}_clock_tree_path cell_$transition: $value ps"
    }
}
set model_file [open $out/${top_module}_$corner.lib w]
puts -nonewline $model_file $model_text
close $model_file

if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
}
