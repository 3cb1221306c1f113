# Static IR drop of a database's power grid, for judging a grid before a
# routed run takes it up. It is the flow's estimate, not the sign-off's: power
# from the timer at TT with its default activity and 3 mW added to each SRAM
# (the specification's figure), the supply fed over the whole of each M9 pin
# strap. It writes, per net, the worst drop, the worst drop reached on each
# layer (the drop budget from the M9 pins down to the rails and the SRAM
# pins), and a voltage map for scripts/ir_picture.py.
#
#   IR_DB     database to read (a placed one will do)
#   IR_GRID   optional: rebuild the grid as this variant of block_power_grid
#   IR_ROUTE  optional, 1: global route afterwards with the flow's settings and
#             print the overflow, to see what the grid takes from the signals
#   IR_OUT    folder for the reports

source [file dirname [info script]]/../flow/lib/flow.tcl
source $block_dir/floorplan.tcl

set database $::env(IR_DB)
set out [file normalize $::env(IR_OUT)]
set grid [expr {[info exists ::env(IR_GRID)] ? $::env(IR_GRID) : ""}]
set route [expr {[info exists ::env(IR_ROUTE)] && $::env(IR_ROUTE) eq "1"}]
file mkdir $out
set ::build_dir $out
if {![file exists $database]} { flow_fail "missing database $database" }

flow_read_views TT
read_db $database
flow_constraints
set block [ord::get_db_block]

if {$grid ne ""} {
    # the old grid goes: its special wires and its M9 pins
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        }
    }
    block_power_grid $grid
    foreach name {VDD VSS} {
        if {[catch {check_power_grid -net $name} message]} { flow_fail "$name: $message" }
    }
    puts "IR: grid rebuilt as $grid"
}

# The kit gives M8 and M9 no resistance, which stops the analysis (PSM-0021);
# these are the extraction rules' sheet values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
}

set supply 0.7
foreach name {VDD VSS} {
    set voltages $out/$name.voltage.csv
    analyze_power_grid -net $name -source_type FULL -voltage_file $voltages -error_file $out/$name.error.log
    if {![file exists $voltages]} { flow_fail "no voltage file for $name" }

    # worst drop per pin layer: M1 is the cells' rails, M4 the SRAMs' supply pins
    set channel [open $voltages]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { flow_fail "$voltages: unknown header '$header'" }
    array unset worst
    array unset place
    set lines 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { flow_fail "$voltages: unparsed line '$line'" }
        lassign $fields inst term layer x y volts
        set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
        if {![info exists worst($layer)] || $drop > $worst($layer)} {
            set worst($layer) $drop
            set place($layer) "$inst ($x, $y)"
        }
        incr lines
    }
    close $channel
    if {!$lines} { flow_fail "$voltages has no pins" }
    set report [open $out/$name.layers.txt w]
    foreach layer [lsort -dictionary [array names worst]] {
        set line [format "IR: %s pins on %s, worst drop %.2f mV (%.2f%%) at %s" $name $layer \
            [expr {1000 * $worst($layer)}] [expr {100 * $worst($layer) / $supply}] $place($layer)]
        puts $line
        puts $report $line
    }
    close $report

    # the drop at each layer of the grid, from the solver's own map
    foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
        if {[catch {
            gui::set_heatmap IRDrop Net $name
            gui::set_heatmap IRDrop Layer $layer
            gui::dump_heatmap IRDrop $out/$name.$layer.heatmap.csv
        } message]} {
            puts "IR: no map of $name on $layer: $message"
        }
    }
}

if {$route} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $global_route_adjustment
    set log $out/groute.log
    utl::teeFileBegin $log
    global_route -allow_congestion -congestion_iterations 30 -verbose -congestion_report_file $out/congestion.rpt
    utl::teeFileEnd
    set channel [open $log]
    set text [read $channel]
    close $channel
    set start [string last "Final congestion report" $text]
    if {$start < 0} { flow_fail "global route wrote no congestion report" }
    foreach {line layer total} [regexp -all -inline -line {^(M\d|Total)\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} [string range $text $start end]] {
        puts "IR: global route overflow $layer $total"
    }
}
