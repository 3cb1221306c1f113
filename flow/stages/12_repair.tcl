# Setup and hold repair on the built trees

source [file dirname [info script]]/../lib/route.tcl

flow_open_late 11_cts
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement
flow_constraints_on_wires {estimate_parasitics -placement}

flow_repair_timing
detailed_placement
optimize_mirroring
check_placement -verbose
flow_connect_supplies
estimate_parasitics -placement
flow_constraints_on_wires {estimate_parasitics -placement}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/12_repair.electrical.rpt
flow_report_cells
flow_report_hold_buffers 12_repair
flow_report_corners 12_repair
flow_write_endpoint_slacks 12_repair
write_verilog $build_dir/12_repair.v
flow_save 12_repair
