# Electrical repair and setup repair at SS

source [file dirname [info script]]/../lib/flow.tcl

flow_open 8_gplace
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

repair_tie_fanout -separation 5 [join $kit_tie_low /]
repair_tie_fanout -separation 5 [join $kit_tie_high /]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $max_utilization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
estimate_parasitics -placement

flow_connect_supplies
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/9_repair.electrical.rpt
flow_report_cells
flow_report_timing 9_repair
flow_save 9_repair
