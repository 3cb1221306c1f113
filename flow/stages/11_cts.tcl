# Clock trees

source [file dirname [info script]]/../lib/route.tcl
source $block_dir/clock.tcl

flow_read_views $flow_corners
read_db $build_dir/10_dplace.odb
flow_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

block_clock_trees
flow_reorder_scan $scan_chains
detailed_placement
check_placement -verbose
flow_connect_supplies

# port budgets now count from the trees' mean arrival, on the placement estimate
estimate_parasitics -placement
flow_constraints_on_wires {estimate_parasitics -placement}
report_clock_skew -setup > $build_dir/11_cts.skew.rpt
flow_report_cells
flow_report_corners 11_cts
flow_save 11_cts
