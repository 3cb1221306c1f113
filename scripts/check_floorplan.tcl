# Floorplan and scan check of a placed database against the block settings
#
# CHECK_DB=DATABASE CHECK_SETUP=SETUP [CHECK_CASE=CASE] openroad -no_init -exit scripts/check_floorplan.tcl
#
# CASE is a Tcl file sourced after the database is read, to plant one fault.

set database $::env(CHECK_DB)
set setup $::env(CHECK_SETUP)
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
source $setup
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc pass {message} {
    puts "pass: $message"
}

if {$case ne ""} {
    puts "case: $case"
    source $case
}

# outline and notch
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
set points [[$block getDieAreaPolygon] getPoints]
set inner_x [$die xMax]
set inner_y [$die yMax]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
        set inner_x [$point getX]
        set inner_y [$point getY]
    }
}
if {$inner_x == [$die xMax]} { fail "the outline has no northeast notch" }
set notch [expr {double([$core xMax] - $inner_x + $margin) * ([$core yMax] - $inner_y + $margin)}]
set l_core [expr {(double([$core dx]) * [$core dy] - $notch) / ($unit * $unit)}]

# utilization on the L, from the cells of the netlist and the macros
set area 0.0
set all_area 0.0
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($unit * $unit)}]
    if {[$master getType] in $physical || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set all_area [expr {$all_area + $cell_area}]
    if {[$inst getSourceType] in {NONE NETLIST}} { set area [expr {$area + $cell_area}] }
}
set utilization [expr {100.0 * $area / $l_core}]
lassign $utilization_range low high
set low [expr {100.0 * $low}]
set high [expr {100.0 * $high}]
set report [format "utilization on the L core (%.0f um2): %.1f%% of netlist cells and macros, %.1f%% with the flow's cells, start %.0f%%" \
    $l_core $utilization [expr {100.0 * $all_area / $l_core}] [expr {100.0 * $core_utilization}]]
if {$utilization < $low || $utilization > $high} { fail "$report, allowed $low to $high" } else { pass $report }

# macros: orientation, keep-outs and the corridor below the notch
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 22} { fail "[llength $macros] macros, not 22" }
set halo [expr {round($macro_halo * $unit)}]
set notch_bottom [expr {$inner_y - $margin}]
set leg_top [$core yMin]
set bad_orientation 0
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "[$inst getName] is turned by 90 degrees ([$inst getOrient])"
        incr bad_orientation
    }
    set box [$inst getBBox]
    if {[$box xMax] > $inner_x - $margin && [$box yMin] < $notch_bottom} { set leg_top [expr {max($leg_top, [$box yMax])}] }
}
if {!$bad_orientation} { pass "every macro is R0, MY, MX or R180" }
set corridor [expr {($notch_bottom - $leg_top) / $unit}]
set report [format "the corridor below the notch is free of macros for %.1f um" $corridor]
if {$corridor < 0.8 * $corridor_height} { fail "$report, planned $corridor_height" } else { pass $report }

# keep-outs: a placement blockage and no row within the halo of every macro,
# and once the cells are legalized, no cell there either
set row_height [[lindex [$block getRows] 0] getSite]
set site_width [$row_height getWidth]
set row_height [$row_height getHeight]
set open_keep_outs 0
foreach macro $macros {
    set box [$macro getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
            [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
            [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} { set covered 0 }
    }
    if {!$covered} {
        if {[incr open_keep_outs] <= 3} { fail "[$macro getName] has no full keep-out of $macro_halo um" }
    }
}
if {!$open_keep_outs} { pass [format "every macro has a keep-out of %.2f um, for the placer and the rows" $macro_halo] }

set intruders 0
set legal 1
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    incr placed
    lassign [$inst getOrigin] x y
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} { set legal 0 }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {$centre_x > [$keep_out xMin] - $halo && $centre_x < [$keep_out xMax] + $halo &&
            $centre_y > [$keep_out yMin] - $halo && $centre_y < [$keep_out yMax] + $halo} {
            incr intruders
            break
        }
    }
}
if {!$placed} {
    puts "note: no cell is placed yet"
} elseif {!$legal} {
    puts "note: the cells are not legalized yet, so $intruders cell centres in keep-outs were not judged"
} elseif {$intruders} {
    fail "$intruders cells lie in macro keep-outs"
} else {
    pass "no legalized cell lies in a macro keep-out"
}

# pins by interface
proc pin_box {term} {
    set pin [lindex [$term getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { return "" }
    return [$pin getBBox]
}

proc pin_layer {term} {
    return [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

set sides {host_* west near_* south far_* east ctl_* notch}
set host_inputs_top 0
set host_outputs_bottom [$die yMax]
set far_layers {}
set max_layer [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
dict for {pattern side} $sides {
    set misplaced 0
    set count 0
    foreach term [$block getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        incr count
        set box [pin_box $term]
        if {$box eq ""} { fail "[$term getName] has no pin"; incr misplaced; continue }
        switch $side {
            west { set ok [expr {[$box xMin] == [$die xMin]}] }
            south { set ok [expr {[$box yMin] == [$die yMin]}] }
            east { set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $inner_y}] }
            notch { set ok [expr {([$box xMax] == $inner_x && [$box yMin] >= $inner_y) || ([$box yMax] == $inner_y && [$box xMin] >= $inner_x)}] }
        }
        if {[[[ord::get_db_tech] findLayer [pin_layer $term]] getRoutingLevel] > $max_layer} {
            fail "[$term getName] is on [pin_layer $term], above $max_signal_layer"
        }
        if {!$ok} { if {[incr misplaced] <= 3} { fail "[$term getName] is not on the $side edge" } }
        if {$pattern eq "host_*"} {
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$term getIoType] eq "INPUT"} { set host_inputs_top [expr {max($host_inputs_top, $middle)}] }
            if {[$term getIoType] eq "OUTPUT"} { set host_outputs_bottom [expr {min($host_outputs_bottom, $middle)}] }
        }
        if {$pattern eq "far_*"} { dict set far_layers [pin_layer $term] 1 }
    }
    if {!$count} { fail "no port matches $pattern" } elseif {!$misplaced} { pass "$count $pattern pins on the $side edge" }
}
if {$host_inputs_top < $host_outputs_bottom} { pass "host inputs lie below the host outputs" } else { fail "host inputs and outputs overlap on the west edge" }
if {[dict size $far_layers] >= 2} { pass "far pins use [lsort [dict keys $far_layers]]" } else { fail "far pins use only [dict keys $far_layers]" }

# routing layers: signals up to the set top layer, M7, and nothing above on a signal net
if {$max_signal_layer ne "M7"} { fail "the flow routes signals up to $max_signal_layer, not M7" } else { pass "signal layers end at M7" }
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
        if {[[$decoder getLayer] getRoutingLevel] > $max_layer} { incr high_wires; break }
    }
}
if {$high_wires} { fail "$high_wires signal nets have wires above $max_signal_layer" } else { pass "no signal wire above $max_signal_layer" }

# scan: every flop a scan flop with its enable on scan_en; chains once stitched
proc single_input {inst} {
    set inputs 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { incr inputs }
    }
    return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

# The flop or port behind a net, through buffers and inverters
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![single_input $driver]} { return $driver }
        set next "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set next [$term getNet] }
        }
        set net $next
    }
    return ""
}

set flops {}
set plain 0
set loose_enable 0
set stitched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend flops $inst
    if {![string match SDF* [$master getName]]} {
        if {[incr plain] <= 3} { fail "[$inst getName] ([$master getName]) is not a scan flop" }
        continue
    }
    if {[source_of [[$inst findITerm SE] getNet]] ne $scan_enable_port} { incr loose_enable }
    if {[source_of [[$inst findITerm SI] getNet]] ne $inst} { incr stitched }
}
if {$plain} { fail "$plain of [llength $flops] flops are not scan flops" } else { pass "all [llength $flops] flops are scan flops" }
if {$loose_enable} { fail "$loose_enable scan flops have SE off $scan_enable_port" } else { pass "every SE is driven from $scan_enable_port" }

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[single_input $driver]} {
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} { set net [$term getNet] }
            }
        } else {
            return ""
        }
    }
    return ""
}

# chains: 16, each from scan_in to scan_out on one clock, every flop on one,
# and the chains of each clock within one flop of each other
if {!$stitched} { fail "every SI still holds its own flop's output: the chains are not stitched" }
set chained 0
set chains 0
set lengths {}
foreach term [$block getBTerms] {
    if {![string match scan_out* [$term getName]]} continue
    set length 0
    set clocks {}
    set source [source_of [$term getNet]]
    while {$source ne "" && ![string match scan_in* $source] && [string match SDF* [[$source getMaster] getName]]} {
        incr length
        dict set clocks [clock_port [[$source findITerm CLK] getNet]] 1
        set source [source_of [[$source findITerm SI] getNet]]
        if {$length > [llength $flops]} break
    }
    if {![string match scan_in* $source]} { fail "[$term getName] does not trace back to a scan input"; continue }
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} { fail "the chain to [$term getName] has clocks [list [dict keys $clocks]]"; continue }
    incr chains
    incr chained $length
    dict lappend lengths [dict keys $clocks] $length
    puts "  [$term getName]: $length flops on [dict keys $clocks]"
}
if {$chains != 16} { fail "$chains complete scan chains, not 16" } else { pass "16 scan chains, one clock each" }
if {$chained != [llength $flops]} { fail "chains hold $chained of [llength $flops] flops" } else { pass "every flop is on a chain" }
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} { fail "the $clock chains differ by $spread flops" } else { pass "[llength $counts] $clock chains balanced within one flop" }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
