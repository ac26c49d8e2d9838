source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/backend_util.tcl

# The netlist with supply pins keeps the same cells as the one that sign-off reads (fill and taps
# left out), so that the two differ only in the supply connections.
read_lef $tech_lef
foreach lef [cell_lefs $vt_flavors] {
    read_lef $lef
}
read_lef $macro_lef
foreach {lef ss_lib ff_lib} $block_views {
    read_lef $lef
}
read_db $out/final.odb
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(NETLIST)
