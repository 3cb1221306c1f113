# Global route, repair against its parasitics, and a second global route for the repaired netlist

source [file dirname [info script]]/../lib/route.tcl

flow_open_late 12_repair
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

global_route -congestion_iterations 30 -congestion_report_file $build_dir/13_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_corners 13_groute_before_repair

# Incremental routing reroutes the whole design for every hold buffer (an hour
# did not see the first pass end), so repair runs on the first route's
# parasitics and the repaired netlist is routed again from scratch.
repair_design -max_utilization $max_utilization
flow_repair_timing
detailed_placement
check_placement -verbose
flow_connect_supplies

global_route -congestion_iterations 30 -congestion_report_file $build_dir/13_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/13_groute.electrical.rpt
flow_report_cells
flow_report_corners 13_groute
write_guides $build_dir/13_groute.guide
flow_save 13_groute
