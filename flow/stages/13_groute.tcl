# Global route

source [file dirname [info script]]/../lib/route.tcl

flow_open_late 12_repair
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment

# Overflow left after 30 rounds is reported and left to the detailed router,
# so that the run still ends in a verdict
set log $build_dir/13_groute.groute.log
utl::teeFileBegin $log
global_route {*}$global_route_options -allow_congestion -congestion_iterations 30 -congestion_report_file $build_dir/13_groute.congestion.rpt -verbose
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
source $block_dir/eco.tcl

# Repair on the global route's estimate (groute_repair in eco.tcl), when
# groute_repair is set. Trial grr-1 on run8's global route read -49.8 to -5.2
# ps of hold at FF on the repair's own estimate, but in run9 the incremental
# global route then sent the repaired nets on detours (two-pin nets 18 um
# long with guides over 50 by 55 um) and setup fell from -34.1 to -565.7 ps
# on the global route's estimate, so it is off until that is mended; the ECO
# on extracted wires does this repair instead.
if {$groute_repair} { groute_repair 13_groute }
estimate_parasitics -global_routing
flow_constraints_on_wires {estimate_parasitics -global_routing}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/13_groute.electrical.rpt
flow_report_cells
flow_report_hold_buffers 13_groute
flow_report_corners 13_groute
flow_write_endpoint_slacks 13_groute
write_guides $build_dir/13_groute.guide
flow_save 13_groute
