# Pre-route wire delay against extracted wire delay on the long nets of a routed database
#
# [RC_DB=DATABASE] [RC_LAYER_RC=FILE] [RC_SDC=FILE] [RC_REPORT=FILE] openroad -no_init -exit -threads 4 scripts/rc_correlation.tcl

set database [expr {[info exists ::env(RC_DB)] ? $::env(RC_DB) : "build/batfish_pme/15_final.odb"}]
set layer_rc [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) : "flow/batfish_pme/layer_rc.tcl"}]
set sdc [expr {[info exists ::env(RC_SDC)] ? $::env(RC_SDC) : "constraints/batfish_pme_func.sdc"}]
set report [expr {[info exists ::env(RC_REPORT)] ? $::env(RC_REPORT) : "build/batfish_pme/rc_correlation.rpt"}]
set kit_setup [expr {[info exists ::env(KIT_SETUP)] ? $::env(KIT_SETUP) : "build/kit/asap7.tcl"}]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $report].spef
set min_length 20.0
set median_limit 0.05
set p95_limit 0.12

# A record from an earlier run must not outlive a run that stops
file delete $report $spef

proc correlation_fail {message} {
    puts "RC-FAIL: $message"
    set channel [open $::report w]
    puts $channel "Layer RC correlation: could not run: $message\n\nResult: FAIL"
    close $channel
    exit 1
}

foreach file [list $database $layer_rc $sdc $kit_setup $rules] {
    if {![file readable $file]} { correlation_fail "$file is missing" }
}

# views, database and constraints at SS
source $kit_setup
source $kit_suppressions
foreach lib [concat $kit_libs(SS) $kit_macro_libs] { read_liberty $lib }
read_db $database
read_sdc $sdc
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# routed length of one net
proc routed_length {wire} {
    global unit decoder
    set length 0.0
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set last [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                set length [expr {$length + (abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $unit}]
            }
            set last $point
        }
    }
    return $length
}

# long nets, read before the extractor reorders the wires
set decoder [odb::dbWireDecoder]
set long_nets [dict create]
set clock_nets {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set length [routed_length $wire]
    if {$length > $min_length} {
        dict set long_nets [$net getName] $length
        if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
    }
}
if {![dict size $long_nets]} { correlation_fail "no routed net is longer than $min_length um" }

# extraction with the platform's via resistance, as in fit_layer_rc.tcl
source $kit_layer_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

# wire delay of each sink of the long nets
# The wire delay is the delay of the timing graph's wire edge from the driver
# pin to the sink pin, which is the sink's arrival minus the driver's. We take
# the later of rise and fall, from the same timing graph on both sides.
set driver_counts [dict create]
proc wire_delays {} {
    global long_nets driver_counts
    sta::find_delays
    set delays [dict create]
    foreach net [get_nets -quiet *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || ![dict exists $long_nets [$db_net getName]]} continue
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} {
            dict set driver_counts [$db_net getName] [llength $drivers]
            continue
        }
        set sinks {}
        foreach load [sta::net_load_pins $net] {
            set delay {}
            foreach edge [get_timing_edges -from $drivers -to $load] {
                foreach property {delay_max_rise delay_max_fall} {
                    set value [get_property $edge $property]
                    if {$delay eq "" || $value > $delay} { set delay $value }
                }
            }
            if {$delay ne ""} { lappend sinks [get_full_name $load] $delay }
        }
        dict set delays [$db_net getName] $sinks
    }
    return $delays
}

# pre-route estimate with the fitted wire RC
source $layer_rc
estimate_parasitics -placement
set estimated [wire_delays]
set signal_rc [format "%.4g ohm/um, %.4g fF/um" [expr {1e-6 * [est::wire_signal_resistance [sta::cmd_scene]]}] \
    [expr {1e9 * [est::wire_signal_capacitance [sta::cmd_scene]]}]]

# extracted
read_spef $spef
set extracted [wire_delays]

# error per net at the sink with the longest extracted wire delay
# A long net's near sinks see a fraction of a ps, where a relative error says
# nothing, so each net is judged at its far sink, the one that timing sees.
set errors {}
set compared {}
set skipped [dict create]
dict for {name length} $long_nets {
    if {[dict exists $driver_counts $name]} {
        dict lappend skipped "[dict get $driver_counts $name] drivers" $name
        continue
    }
    if {![dict exists $extracted $name] || ![dict exists $estimated $name]} {
        dict lappend skipped "not in the timing graph" $name
        continue
    }
    set sinks [dict get $extracted $name]
    set far ""
    set far_delay 0.0
    foreach {sink delay} $sinks {
        if {$delay > $far_delay} {
            set far $sink
            set far_delay $delay
        }
    }
    if {$far eq ""} {
        dict lappend skipped "no wire delay (no sink, or a constant driver)" $name
        continue
    }
    set estimate_sinks [dict get $estimated $name]
    if {![dict exists $estimate_sinks $far]} {
        dict lappend skipped "no estimated delay at the far sink" $name
        continue
    }
    set estimate [dict get $estimate_sinks $far]
    set error [expr {($estimate - $far_delay) / $far_delay}]
    lappend errors [expr {abs($error)}]
    lappend compared [list $error $name $length [expr {[llength $sinks] / 2}] $far_delay $estimate]
    lappend class_errors([expr {$name in $clock_nets ? "clock" : "signal"}]) [expr {abs($error)}]
}
if {![llength $errors]} { correlation_fail "no long net could be compared" }

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

set median [percentile $errors 0.5]
set p95 [percentile $errors 0.95]
set bias 0.0
foreach item $compared { set bias [expr {$bias + [lindex $item 0]}] }
set bias [expr {$bias / [llength $compared]}]
set verdict [expr {$median <= $median_limit && $p95 <= $p95_limit ? "PASS" : "FAIL"}]

# the two delay distributions side by side, for reference
foreach item $compared {
    lappend delays(extracted) [lindex $item 4]
    lappend delays(estimated) [lindex $item 5]
}
foreach fraction {0.5 0.95} {
    foreach side {extracted estimated} { set quantile($side,$fraction) [percentile $delays($side) $fraction] }
}

# record
set time_unit [sta::unit_scale_abbreviation time]s
set lines {}
lappend lines "Layer RC correlation: [file tail $database], SS, pre-route estimate (estimate_parasitics -placement) against extraction"
lappend lines "Wire RC under test: $layer_rc (signal $signal_rc)"
lappend lines "Nets: $routed routed, [dict size $long_nets] over $min_length um, [llength $compared] compared"
dict for {reason names} $skipped {
    lappend lines "Not compared, [llength $names] nets: $reason ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}
lappend lines [format "Error at each net's far sink: median |error| %.2f%% (limit %.0f%%), p95 |error| %.2f%% (limit %.0f%%), mean error %+.2f%%" \
    [expr {100 * $median}] [expr {100 * $median_limit}] [expr {100 * $p95}] [expr {100 * $p95_limit}] [expr {100 * $bias}]]
foreach class {signal clock} {
    if {[info exists class_errors($class)]} {
        lappend lines [format "  %s nets: %d, median |error| %.2f%%, p95 |error| %.2f%%" $class [llength $class_errors($class)] \
            [expr {100 * [percentile $class_errors($class) 0.5]}] [expr {100 * [percentile $class_errors($class) 0.95]}]]
    }
}
lappend lines [format "Far-sink wire delay, not judged: median %.3f %s extracted, %.3f estimated; p95 %.3f extracted, %.3f estimated" \
    $quantile(extracted,0.5) $time_unit $quantile(estimated,0.5) $quantile(extracted,0.95) $quantile(estimated,0.95)]
lappend lines ""
lappend lines [format "%-40s %9s %6s %12s %12s %8s" net length_um sinks extracted_$time_unit estimated_$time_unit error]
set ranked {}
foreach item $compared { lappend ranked [list [expr {abs([lindex $item 0])}] {*}$item] }
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $item magnitude error name length sinks extracted_delay estimate
    lappend lines [format "%-40s %9.1f %6d %12.3f %12.3f %+7.1f%%" $name $length $sinks $extracted_delay $estimate [expr {100 * $error}]]
}
lappend lines ""
lappend lines "Result: $verdict"

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} { exit 1 }
