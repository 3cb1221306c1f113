# Per-layer wire and via RC fitted to the extraction of a routed database
#
# [RC_DB=DATABASE] [RC_OUT=FILE] openroad -no_init -exit -threads 4 scripts/fit_layer_rc.tcl

set database [expr {[info exists ::env(RC_DB)] ? $::env(RC_DB) : "build/batfish_pme/15_final.odb"}]
set out_file [expr {[info exists ::env(RC_OUT)] ? $::env(RC_OUT) : "flow/batfish_pme/layer_rc.tcl"}]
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

foreach file [list $database $kit_setup $rules] {
    if {![file readable $file]} { fit_fail "$file is missing" }
}

# Liberty for its units, and the database
source $kit_setup
source $kit_suppressions
foreach lib $kit_libs(SS) { read_liberty $lib }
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

# extracted totals
set signal_nets {}
set clock_nets {}
set skipped [dict create]
foreach {net routing length} $routed {
    set record [dict create name [$net getName] routing $routing length $length \
        resistance [$net getTotalResistance] capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
    if {[$net getSigType] eq "CLOCK"} {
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
# more cuts per um, and their driver hides the wire's resistance anyway. Clock
# nets have wider spacing and fewer neighbours than the signal nets of the fit,
# so the clock takes the totals extracted on its own nets.
set long_signal_nets {}
foreach record $signal_nets {
    if {[dict get $record length] > $long_net} { lappend long_signal_nets $record }
}
if {[llength $long_signal_nets] < 20} { fit_fail "only [llength $long_signal_nets] signal nets over $long_net um" }
if {![llength $clock_nets]} { fit_fail "no routed clock net" }

foreach class {signal clock} records [list $long_signal_nets $clock_nets] {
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
    puts [format "FIT: %s nets, %d over %.0f um: fitted %.4g ohm/um %.4g fF/um, extracted %.4g ohm/um %.4g fF/um" \
        $class [llength $records] $length [expr {$fitted(resistance) / $length}] [expr {$fitted(capacitance) / $length}] \
        [expr {$extracted(resistance) / $length}] [expr {$extracted(capacitance) / $length}]]
    set source [expr {$class eq "signal" ? "fitted" : "extracted"}]
    set wire_rc($class) [list [expr {[set ${source}(resistance)] / $length}] [expr {[set ${source}(capacitance)] / $length}]]
}

# write the set-up in the Liberty's units (kohm and fF for ASAP7)
proc resistance_ui {ohms} { return [format %.5e [sta::resistance_sta_ui $ohms]] }
proc capacitance_ui {femtofarads} { return [format %.5e [sta::capacitance_sta_ui [expr {$femtofarads * 1e-15}]]] }

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel "# Generated by scripts/fit_layer_rc.tcl from [file tail $database]; do not edit"
puts $channel "# [llength $signal_nets] signal nets, [sta::unit_scale_abbreviation resistance]ohm and [sta::unit_scale_abbreviation capacitance]F per um, [sta::unit_scale_abbreviation resistance]ohm per cut"
foreach layer $layers {
    if {![dict exists $capacitance_fit $layer]} continue
    puts $channel "set_layer_rc -layer $layer -resistance [resistance_ui [dict get $resistance_fit $layer]] -capacitance [capacitance_ui [dict get $capacitance_fit $layer]]"
}
foreach cut $cut_layers {
    puts $channel "set_layer_rc -via $cut -resistance [resistance_ui [dict get $resistance_fit $cut]]"
}
foreach class {signal clock} {
    lassign $wire_rc($class) resistance capacitance
    puts $channel "set_wire_rc -$class -resistance [resistance_ui $resistance] -capacitance [capacitance_ui $capacitance]"
}
close $channel
puts "FIT: wrote $out_file"
