# Global route

source [file dirname [info script]]/../lib/route.tcl

flow_open_late 12_repair
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

# Overflow left after 30 rounds is reported and left to the detailed router,
# so that the run still ends in a verdict
set log $build_dir/13_groute.groute.log
utl::teeFileBegin $log
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/13_groute.congestion.rpt -verbose
utl::teeFileEnd
set channel [open $log]
set report [read $channel]
close $channel
set start [string last "Final congestion report" $report]
if {$start < 0} { flow_fail "global route wrote no congestion report" }
set overflow [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} [string range $report $start end]]
if {![llength $overflow]} { flow_fail "no total overflow in the congestion report" }
set overflow [lindex $overflow 1]
if {$overflow} {
    puts "FLOW-MISS 13_groute: $overflow overflows after 30 rounds, left to detailed routing"
} else {
    puts "FLOW 13_groute: no overflow"
}
estimate_parasitics -global_routing

# No repair here. With global-route parasitics every inserted buffer reroutes
# the whole design (RSZ calls FastRoute per change), and the first hold pass
# had not ended after an hour. Misses are repaired on the routed database.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/13_groute.electrical.rpt
flow_report_cells
flow_report_corners 13_groute
flow_write_endpoint_slacks 13_groute
write_guides $build_dir/13_groute.guide
flow_save 13_groute
