# Per-layer wire and via RC fitted to the extraction of a routed database
#
# [RC_DB=DATABASE] [RC_SPEF=SPEF] [RC_SDC=FILE] [RC_OUT=FILE] [RC_WIRE_FIT=length|delay] [RC_RUN=NAME]
#     openroad -no_init -exit -threads 2 scripts/fit_layer_rc.tcl
#
# SPEF defaults to the database's own (16_final.spef beside 16_final.odb). The
# wire RC of the estimate (set_wire_rc) is written from the routed length by
# default, or from the wire delay with RC_WIRE_FIT=delay; both are printed.

set database [expr {[info exists ::env(RC_DB)] ? $::env(RC_DB) : "build/batfish_pme/16_final.odb"}]
set spef [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "[file rootname $database].spef"}]
set sdc [expr {[info exists ::env(RC_SDC)] ? $::env(RC_SDC) : "constraints/batfish_pme_func.sdc"}]
set out_file [expr {[info exists ::env(RC_OUT)] ? $::env(RC_OUT) : "flow/batfish_pme/layer_rc.tcl"}]
set wire_fit [expr {[info exists ::env(RC_WIRE_FIT)] ? $::env(RC_WIRE_FIT) : "length"}]
set kit_setup [expr {[info exists ::env(KIT_SETUP)] ? $::env(KIT_SETUP) : "build/kit/asap7.tcl"}]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set long_net 20.0

proc fit_fail {message} {
    puts "FIT-FAIL: $message"
    exit 1
}

proc value_of {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}

if {$wire_fit ni {length delay}} { fit_fail "RC_WIRE_FIT must be length or delay, not $wire_fit" }
foreach file [list $database $spef $sdc $kit_setup $rules] {
    if {![file readable $file]} { fit_fail "$file is missing" }
}

# views and the database at SS
source $kit_setup
source $kit_suppressions
foreach lib [concat $kit_libs(SS) $kit_macro_libs] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# routed length per layer and cuts per cut layer of one net
proc net_routing {wire} {
    global unit cut_of_via decoder
    set routing [dict create]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set last [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $unit}]
                dict set routing $layer [expr {[value_of $routing $layer] + $length}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set name [$via getName]
            if {![dict exists $cut_of_via $name]} {
                set cuts {}
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} { lappend cuts [$box_layer getName] }
                }
                dict set cut_of_via $name $cuts
            }
            foreach cut [dict get $cut_of_via $name] { dict incr routing $cut }
            set layer [[$decoder getLayer] getName]
        }
    }
    return $routing
}

# least squares by the normal equations
proc fit {rows values columns} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} { set matrix($i,$j) 0.0 }
    }
    foreach row $rows value $values {
        set x {}
        foreach column $columns { lappend x [value_of $row $column] }
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) + $xi * [lindex $x $j]}]
            }
            set matrix($i,$size) [expr {$matrix($i,$size) + $xi * $value}]
        }
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} { set pivot $i }
        }
        if {abs($matrix($pivot,$k)) < 1e-12} { fit_fail "no data to fit [lindex $columns $k]" }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $matrix($k,$j)
            set matrix($k,$j) $matrix($pivot,$j)
            set matrix($pivot,$j) $swap
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
            for {set j $k} {$j <= $size} {incr j} {
                set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
            }
        }
    }
    set solution {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $matrix($i,$size)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $matrix($i,$j) * [dict get $solution [lindex $columns $j]]}]
        }
        dict set solution [lindex $columns $i] [expr {$sum / $matrix($i,$i)}]
    }
    return $solution
}

# routed nets
# The extractor reorders every wire into branches from junctions and drops
# the router's patches, so we read the wires before extracting.
set cut_of_via [dict create]
set decoder [odb::dbWireDecoder]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set routing [net_routing $wire]
    set length 0.0
    dict for {layer value} $routing {
        if {$layer in $routing_layers} { set length [expr {$length + $value}] }
    }
    if {$length > 0} { lappend routed $net $routing $length }
}

# extraction
# The rules give no via resistance and the technology LEF has none either, so
# the extractor takes each cut layer's resistance from the database. We load
# the platform's via values first, as sign-off's extraction does, so that the
# result doesn't depend on whatever the flow's last set_layer_rc left there.
source $kit_layer_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Clock nets that reach a register clock pin are leaves. The estimate gives
# them the signal wire RC, as the global router routes them on the signal
# layers, so only the other clock nets (the trunk) set the clock wire RC.
set leaves [dict create]
foreach net [get_nets -quiet *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[get_property [$pins next] is_register_clock]} { dict set leaves [$db_net getName] 1; break }
    }
    $pins finish
}

# extracted totals
set signal_nets {}
set clock_nets {}
set leaf_nets {}
set skipped [dict create]
foreach {net routing length} $routed {
    set record [dict create name [$net getName] wire signal routing $routing length $length \
        resistance [$net getTotalResistance] capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
    if {[$net getSigType] eq "CLOCK" && [dict exists $leaves [$net getName]]} {
        lappend leaf_nets $record
    } elseif {[$net getSigType] eq "CLOCK"} {
        dict set record wire clock
        lappend clock_nets $record
    } elseif {[$net getNonDefaultRule] ne "NULL"} {
        dict incr skipped "signal net with a non-default rule"
    } else {
        lappend signal_nets $record
    }
}
dict for {reason count} $skipped { puts "FIT: left out $count nets: $reason" }
if {[llength $signal_nets] < 100} { fit_fail "only [llength $signal_nets] routed signal nets" }

# layers and cut layers in use
set totals [dict create]
foreach record $signal_nets {
    dict for {layer value} [dict get $record routing] {
        dict set totals $layer [expr {[value_of $totals $layer] + $value}]
    }
}
set layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {![dict exists $totals $name]} continue
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $name
    } elseif {[$layer getType] eq "CUT"} {
        lappend cut_layers $name
    }
}
foreach layer $layers {
    puts [format "FIT: %-3s %10.1f um of signal wire" $layer [dict get $totals $layer]]
}
foreach cut $cut_layers {
    puts [format "FIT: %-3s %10d cuts" $cut [expr {int([dict get $totals $cut])}]]
}

# fit: resistance against length and cuts, capacitance against length
set rows {}
set resistances {}
set capacitances {}
foreach record $signal_nets {
    lappend rows [dict get $record routing]
    lappend resistances [dict get $record resistance]
    lappend capacitances [dict get $record capacitance]
}
set resistance_fit [fit $rows $resistances [concat $layers $cut_layers]]
set capacitance_fit [fit $rows $capacitances $layers]
foreach solution [list $resistance_fit $capacitance_fit] {
    dict for {column value} $solution {
        if {$value <= 0} { fit_fail "$column fits to $value" }
    }
}

# model of one net from the fit
proc model {routing solution} {
    set sum 0.0
    dict for {column value} $solution {
        set sum [expr {$sum + $value * [value_of $routing $column]}]
    }
    return $sum
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    if {![llength $sorted]} { return 0.0 }
    return [lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

# residuals
foreach quantity {resistance capacitance} unit_name {ohm fF} {
    set solution [set ${quantity}_fit]
    foreach class {all long} {
        set errors($class) {}
        set squares($class) 0.0
    }
    set worst {}
    foreach record $signal_nets {
        set measured [dict get $record $quantity]
        set residual [expr {[model [dict get $record routing] $solution] - $measured}]
        set relative [expr {$measured > 0 ? abs($residual) / $measured : 0.0}]
        set classes [expr {[dict get $record length] > $long_net ? {all long} : {all}}]
        foreach class $classes {
            lappend errors($class) $relative
            set squares($class) [expr {$squares($class) + $residual * $residual}]
        }
        if {[dict get $record length] > $long_net} { lappend worst [list $relative [dict get $record name] $measured $residual] }
    }
    foreach class {all long} label [list "all nets" "nets over $long_net um"] {
        set count [llength $errors($class)]
        if {!$count} continue
        puts [format "FIT: %s residual on %s (%d): rms %.3g %s, |relative| median %.2f%%, p95 %.2f%%, max %.2f%%" \
            $quantity $label $count [expr {sqrt($squares($class) / $count)}] $unit_name \
            [expr {100 * [percentile $errors($class) 0.5]}] [expr {100 * [percentile $errors($class) 0.95]}] \
            [expr {100 * [percentile $errors($class) 1.0]}]]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
        lassign $item relative name measured residual
        puts [format "FIT:   %s %s extracted %.4g %s, model %+.4g (%+.1f%%)" $quantity $name $measured $unit_name $residual [expr {100 * $residual / $measured}]]
    }
}

# wire RC of the estimate
# Signals take the fitted values weighted by the routed length and cuts of the
# signal nets over 20 um, which the correlation judges. Shorter nets carry far
# more cuts per um, and their driver hides the wire's resistance anyway. Trunk
# clock nets run on the clock layers with fewer neighbours than the signal nets
# of the fit, so the clock takes the totals extracted on its own nets.
set long_signal_nets {}
foreach record $signal_nets {
    if {[dict get $record length] > $long_net} { lappend long_signal_nets $record }
}
if {[llength $long_signal_nets] < 20} { fit_fail "only [llength $long_signal_nets] signal nets over $long_net um" }
if {![llength $clock_nets]} { fit_fail "no routed trunk clock net" }

foreach class {signal clock leaf} label {"signal nets" "trunk clock nets" "leaf clock nets"} \
        records [list $long_signal_nets $clock_nets $leaf_nets] {
    if {![llength $records]} continue
    set length 0.0
    foreach quantity {resistance capacitance} {
        set fitted($quantity) 0.0
        set extracted($quantity) 0.0
    }
    foreach record $records {
        set length [expr {$length + [dict get $record length]}]
        foreach quantity {resistance capacitance} {
            set fitted($quantity) [expr {$fitted($quantity) + [model [dict get $record routing] [set ${quantity}_fit]]}]
            set extracted($quantity) [expr {$extracted($quantity) + [dict get $record $quantity]}]
        }
    }
    puts [format "FIT: %s, %d over %.0f um: fitted %.4g ohm/um %.4g fF/um, extracted %.4g ohm/um %.4g fF/um" \
        $label [llength $records] $length [expr {$fitted(resistance) / $length}] [expr {$fitted(capacitance) / $length}] \
        [expr {$extracted(resistance) / $length}] [expr {$extracted(capacitance) / $length}]]
    set source [expr {$class eq "signal" ? "fitted" : "extracted"}]
    set wire_rc($class) [list [expr {[set ${source}(resistance)] / $length}] [expr {[set ${source}(capacitance)] / $length}]]
}

# Liberty's units (kohm and fF for ASAP7)
proc resistance_ui {ohms} { return [format %.5e [sta::resistance_sta_ui $ohms]] }
proc capacitance_ui {femtofarads} { return [format %.5e [sta::capacitance_sta_ui [expr {$femtofarads * 1e-15}]]] }

# Wire RC matched to the wire delay, per um of Steiner length
# The estimate lays each net on its Steiner tree, while the router detours and
# picks layers net by net. The capacitance takes the extracted total per um of
# Steiner length (median over the long nets), and the resistance is scaled so
# that the estimated wire delay at each long net's far sink matches the
# extracted one in the median. The wire delay scales with the resistance as the
# Elmore constant does, so one estimate at the fitted capacitance is enough.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set long_records [dict create]
foreach record [concat $long_signal_nets $clock_nets $leaf_nets] {
    if {[dict get $record length] > $long_net} { dict set long_records [dict get $record name] $record }
}
set timing_nets [dict create]
foreach net [get_nets -quiet *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [dict exists $long_records [$db_net getName]]} { dict set timing_nets [$db_net getName] $net }
}

proc set_estimate_rc {rc} {
    foreach class {signal clock} {
        lassign [dict get $rc $class] resistance capacitance
        set_wire_rc -$class -resistance [resistance_ui $resistance] -capacitance [capacitance_ui $capacitance]
    }
}

# wire delay at every sink, the later of rise and fall
proc sink_delays {} {
    global timing_nets
    sta::find_delays
    set delays [dict create]
    dict for {name net} $timing_nets {
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} continue
        set sinks [dict create]
        foreach load [sta::net_load_pins $net] {
            set delay {}
            foreach edge [get_timing_edges -from $drivers -to $load] {
                foreach property {delay_max_rise delay_max_fall} {
                    set value [get_property $edge $property]
                    if {$delay eq "" || $value > $delay} { set delay $value }
                }
            }
            if {$delay ne ""} { dict set sinks [get_full_name $load] $delay }
        }
        dict set delays $name [dict create sinks $sinks wire_cap [$net wire_capacitance [sta::cmd_scene] max]]
    }
    return $delays
}

set length_rc [dict create signal $wire_rc(signal) clock $wire_rc(clock)]
set_estimate_rc $length_rc
estimate_parasitics -placement
set steiner_delays [sink_delays]
foreach class {signal clock} {
    set per_steiner($class) {}
}
dict for {name values} $steiner_delays {
    set record [dict get $long_records $name]
    set class [dict get $record wire]
    set steiner [expr {1e15 * [dict get $values wire_cap] / [lindex $wire_rc($class) 1]}]
    if {$steiner <= 0} continue
    dict set long_records $name steiner $steiner
    lappend per_steiner($class) [expr {[dict get $record capacitance] / $steiner}]
}
set delay_rc [dict create]
foreach class {signal clock} {
    if {[llength $per_steiner($class)] < 10} { fit_fail "only [llength $per_steiner($class)] $class nets with a Steiner estimate" }
    dict set delay_rc $class [list [lindex $wire_rc($class) 0] [percentile $per_steiner($class) 0.5]]
}
set_estimate_rc $delay_rc
estimate_parasitics -placement
set estimate_delays [sink_delays]

read_spef $spef
set extracted_delays [sink_delays]
foreach class {signal clock} {
    set ratios($class) {}
    set lengths($class) {}
}
dict for {name values} $extracted_delays {
    set far ""
    set far_delay 0.0
    dict for {sink delay} [dict get $values sinks] {
        if {$delay > $far_delay} {
            set far $sink
            set far_delay $delay
        }
    }
    if {$far eq "" || ![dict exists $estimate_delays $name sinks $far]} continue
    set estimate [dict get $estimate_delays $name sinks $far]
    if {$estimate <= 0} continue
    set record [dict get $long_records $name]
    lappend ratios([dict get $record wire]) [expr {$far_delay / $estimate}]
    if {[dict exists $record steiner]} {
        lappend lengths([dict get $record wire]) [expr {[dict get $record length] / [dict get $record steiner]}]
    }
}
foreach class {signal clock} {
    if {[llength $ratios($class)] < 10} { fit_fail "only [llength $ratios($class)] $class nets with wire delays on both sides" }
    lassign [dict get $delay_rc $class] resistance capacitance
    set scale [percentile $ratios($class) 0.5]
    dict set delay_rc $class [list [expr {$resistance * $scale}] $capacitance]
    puts [format "FIT: %s wire, %d far sinks: routed over Steiner length median %.3f, p95 %.3f; extracted over estimated delay at %.4g fF/um median %.3f, p5 %.3f, p95 %.3f" \
        $class [llength $ratios($class)] [percentile $lengths($class) 0.5] [percentile $lengths($class) 0.95] $capacitance \
        $scale [percentile $ratios($class) 0.05] [percentile $ratios($class) 0.95]]
}
foreach label {length delay} {
    foreach class {signal clock} {
        puts [format "FIT: %s wire RC matched to the %s: %.4g ohm/um, %.4g fF/um" $class $label {*}[dict get [set ${label}_rc] $class]]
    }
}

# the fit before this one, value by value
set previous {}
if {[file exists $out_file]} {
    set channel [open $out_file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> name r c]} {
            dict set previous "$name R" $r
            dict set previous "$name C" $c
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name r]} {
            dict set previous "$name R" $r
        } elseif {[regexp {^set_wire_rc -(\S+) -resistance (\S+) -capacitance (\S+)} $line -> name r c]} {
            dict set previous "$name R" $r
            dict set previous "$name C" $c
        }
    }
    close $channel
}
set current {}
foreach layer $layers {
    if {![dict exists $capacitance_fit $layer]} continue
    dict set current "$layer R" [resistance_ui [dict get $resistance_fit $layer]]
    dict set current "$layer C" [capacitance_ui [dict get $capacitance_fit $layer]]
}
foreach cut $cut_layers {
    dict set current "$cut R" [resistance_ui [dict get $resistance_fit $cut]]
}
foreach class {signal clock} {
    lassign [dict get [set ${wire_fit}_rc] $class] resistance capacitance
    dict set current "$class R" [resistance_ui $resistance]
    dict set current "$class C" [capacitance_ui $capacitance]
}
if {[dict size $previous]} {
    set worst 0.0
    foreach {key value} $current {
        if {![dict exists $previous $key]} {
            puts "FIT: $key has no previous value"
            set worst 1e9
            continue
        }
        set change [expr {100.0 * ($value - [dict get $previous $key]) / [dict get $previous $key]}]
        puts [format "FIT: %-10s %+.2f%% against the previous fit" $key $change]
        set worst [expr {max($worst, abs($change))}]
    }
    puts [format "FIT: largest change against the previous fit %.2f%%, %s" $worst \
        [expr {$worst <= 2.0 ? "within 2%" : "not within 2%"}]]
} else {
    puts "FIT: no previous fit to compare"
}

file mkdir [file dirname $out_file]
set channel [open $out_file w]
set source [expr {[info exists ::env(RC_RUN)] ? "run $::env(RC_RUN), " : ""}]
puts $channel "# Generated by scripts/fit_layer_rc.tcl from ${source}[file tail $database]; do not edit"
puts $channel "# [llength $signal_nets] signal nets, [sta::unit_scale_abbreviation resistance]ohm and [sta::unit_scale_abbreviation capacitance]F per um, [sta::unit_scale_abbreviation resistance]ohm per cut"
puts $channel [expr {$wire_fit eq "delay" ? "# set_wire_rc per um of Steiner length, matched to the extracted wire delay of nets over $long_net um in the median" \
    : "# set_wire_rc per um of routed length, signal nets over $long_net um and trunk clock nets"}]
foreach layer $layers {
    if {![dict exists $capacitance_fit $layer]} continue
    puts $channel "set_layer_rc -layer $layer -resistance [resistance_ui [dict get $resistance_fit $layer]] -capacitance [capacitance_ui [dict get $capacitance_fit $layer]]"
}
foreach cut $cut_layers {
    puts $channel "set_layer_rc -via $cut -resistance [resistance_ui [dict get $resistance_fit $cut]]"
}
foreach class {signal clock} {
    lassign [dict get [set ${wire_fit}_rc] $class] resistance capacitance
    puts $channel "set_wire_rc -$class -resistance [resistance_ui $resistance] -capacitance [capacitance_ui $capacitance]"
}
close $channel
puts "FIT: wrote $out_file"
