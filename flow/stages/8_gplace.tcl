# Timing-driven global placement at SS

source [file dirname [info script]]/../lib/flow.tcl
source $block_dir/placement.tcl

flow_open 7_pdn
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# every switching port gets its own buffer, placed next to its pin
buffer_ports -buffer_cell [lindex $kit_hold_buffers 0]
flow_check_constraints

set arguments [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven_place} { lappend arguments -timing_driven }
if {$routability_driven_place} { lappend arguments -routability_driven }
global_placement {*}$arguments
block_pull_port_registers
block_split_clock_gates
block_stall_trees
block_select_trees
block_reset_trees
block_scan_enable_tree

# chains follow the placement, so they are stitched once cells have a place
flow_stitch_scan $scan_chains
estimate_parasitics -placement

flow_connect_supplies
flow_report_cells
flow_report_timing 8_gplace
flow_save 8_gplace
