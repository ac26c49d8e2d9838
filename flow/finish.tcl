source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl
set ::clock_tree_built 1
load_stage route_eco

# FILL
# Every gap in every row gets a filler. Decap cells are left out because their M1 can come too
# close to the routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def $out/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $out/final.v

# PARASITICS AND TIMING
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/final.spef
}
report_clock_tree final
report_route_timing final
