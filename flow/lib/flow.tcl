# Shared procedures of the OpenROAD stages

set flow_root [file normalize [file dirname [info script]]/../..]
set build_dir $::env(BUILD_DIR)
set block_dir $flow_root/flow/$::env(BLOCK)

source $::env(KIT_SETUP)
source $block_dir/setup.tcl
source $kit_suppressions
suppress_message ODB 227
set_thread_count $::env(THREADS)

proc flow_fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# LEF and Liberty views, macros included. With several corners the
# macros' typical view stands in at each of them.
proc flow_read_views {{corners SS}} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [concat $::kit_libs($corners) $::kit_macro_libs] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::kit_libs($corner) $::kit_macro_libs] { read_liberty -corner $corner $lib }
    }
}

# Every stage starts from the database of the one before
proc flow_open {stage {corners SS}} {
    flow_read_views $corners
    read_db $::build_dir/$stage.odb
    flow_constraints
}

proc flow_constraints {} {
    flow_read_sdc $::flow_root/$::sdc_func

    # The functional SDC holds the test inputs constant, which would leave
    # their nets unbuffered and the shift paths untimed. The flow frees them
    # and gives them a cycle from the core clock instead.
    foreach port $::flow_free_inputs {
        unset_case_analysis [get_ports $port]
        set_input_delay 0 -clock clk [get_ports $port]
    }

    # the kit's RC, then the fit to our own routed database where one exists
    source $::kit_layer_rc
    if {[file exists $::block_dir/layer_rc.tcl]} { source $::block_dir/layer_rc.tcl }
    set_dont_use $::kit_dont_use
}

# Read an SDC and fail on any object that it names and that doesn't exist
proc flow_read_sdc {file} {
    set log [file join $::build_dir sdc.log]
    utl::teeFileBegin $log
    set failed [catch {read_sdc $file} message]
    utl::teeFileEnd
    if {$failed} { flow_fail "$file: $message" }
    set channel [open $log]
    set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no match).*$} [read $channel]]
    close $channel
    if {[llength $unmatched]} {
        foreach line $unmatched { puts $line }
        flow_fail "$file names [llength $unmatched] objects that don't exist"
    }
}

proc flow_save {stage} {
    write_db $::build_dir/$stage.odb
    puts "FLOW: wrote $stage.odb"
}

# Endpoints without a clock, unclocked registers, loops and missing port delays
proc flow_check_constraints {} {
    set log [file join $::build_dir check_setup.log]
    utl::teeFileBegin $log
    check_setup -verbose
    utl::teeFileEnd
    set channel [open $log]
    set report [string trim [read $channel]]
    close $channel
    if {$report ne ""} { flow_fail "check_setup is not clean" }
}

# Cell counts by class, area and the share of SLVT cells
proc flow_report_cells {} {
    set counts [dict create flops 0 clock_gates 0 buffers 0 logic 0 macros 0 physical 0 slvt 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { dict incr counts macros; continue }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { dict incr counts physical; continue }
        if {[string match DECAP* $name] || [string match FILLER* $name]} { dict incr counts physical; continue }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match ICG* $name]} {
            dict incr counts clock_gates
        } elseif {[string match SDF* $name] || [string match DFF* $name]} {
            dict incr counts flops
        } elseif {[regexp {^(BUF|HB|CKINV)} $name]} {
            dict incr counts buffers
        } else {
            dict incr counts logic
        }
    }
    set cells [expr {[dict get $counts flops] + [dict get $counts clock_gates] + [dict get $counts buffers] + [dict get $counts logic]}]
    set slvt [expr {$cells ? double([dict get $counts slvt]) / $cells : 0.0}]
    puts [format "FLOW cells %d: flops %d, clock gates %d, buffers %d, logic %d; macros %d; area %.1f um2; SLVT %.1f%%" \
        $cells [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] \
        [dict get $counts logic] [dict get $counts macros] $area [expr {100 * $slvt}]]
    if {$slvt > $::slvt_max_fraction} { flow_fail [format "SLVT cells are %.1f%% of all cells" [expr {100 * $slvt}]] }
    return $area
}

proc flow_report_timing {stage} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $::build_dir/$stage.timing.rpt
    report_tns
    report_wns
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_group [get_name $clock] -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
            puts [format "FLOW %s %s worst slack %.1f ps" $stage [get_name $clock] [expr {1e12 * [[lindex $paths 0] slack]}]]
        }
    }
}

# Spread ports evenly along a piece of the die boundary that faces one side
# (west, east, south or north) at the coordinate edge, from one position to
# another in um, taking the layers in turn and snapping to their tracks
proc flow_place_pins {ports side edge from to layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count [llength $ports]
    if {!$count} { flow_fail "no ports for the $side edge at $edge" }
    set vertical [expr {$side in {west east}}]
    set step [expr {double($to - $from) / $count}]
    set unit [$block getDbUnitsPerMicron]

    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        lassign [expr {$vertical ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin lines pitch
        set along [expr {$from + ($index + 0.5) * $step}]
        set track [expr {(round(($along * $unit - $origin) / double($pitch)) * $pitch + $origin) / double($unit)}]
        if {$step * [llength $layers] * $unit < 2 * $pitch} { flow_fail "pins on $layer_name at the $side edge are closer than two tracks" }

        # the pin reaches inward from the boundary
        set width [expr {[$layer getWidth] / double($unit)}]
        set depth [expr {max(0.2, 2.0 * [$layer getArea] / $width)}]
        set inward [expr {$side in {west south} ? $edge + $depth / 2 : $edge - $depth / 2}]
        if {$vertical} {
            set location [list $inward $track]
            set size [list $depth $width]
        } else {
            set location [list $track $inward]
            set size [list $width $depth]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -placed_status
        incr index
    }
}

# Ports whose names match a pattern, by bus and then by bit
proc flow_port_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    set order [string compare $base_a $base_b]
    if {$order} { return $order }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc flow_ports {pattern {direction ""}} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        if {$direction ne "" && [$term getIoType] ne $direction} continue
        lappend found [$term getName]
    }
    return [lsort -command flow_port_order $found]
}

# Macros of one master whose names match a pattern, in name order
proc flow_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { flow_fail "no $master matches $pattern" }
    return [lsort -command {apply {{a b} { flow_port_order [$a getName] [$b getName] }}} $found]
}

# Macros inside the core and outside any notch, on the manufacturing grid,
# never turned by 90 degrees, and clear of each other
proc flow_check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set core [$block getCoreArea]
    set rows {}
    foreach row [$block getRows] { lappend rows [$row getBBox] }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { flow_fail "$name is not placed" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { flow_fail "$name is turned by 90 degrees" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "$name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { flow_fail "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                flow_fail "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    foreach {name box} $boxes {
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach x [list [$box xMin] [$box xMax] $centre_x] {
            foreach y [list [$box yMin] [$box yMax] $centre_y] {
                if {![flow_inside_die $x $y]} { flow_fail "$name reaches outside the die outline" }
            }
        }
    }
    puts "FLOW: [expr {[llength $boxes] / 2}] macros legal"
}

# Is a point (database units) inside the die outline
proc flow_inside_die {x y} {
    set block [ord::get_db_block]
    set points [[$block getDieAreaPolygon] getPoints]
    set count [$points size]
    set inside 0
    for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
        set a [$points get $i]
        set b [$points get $j]
        if {([$a getY] > $y) != ([$b getY] > $y)} {
            set cross [expr {[$a getX] + double([$b getX] - [$a getX]) * ($y - [$a getY]) / ([$b getY] - [$a getY])}]
            if {$x < $cross} { set inside [expr {!$inside}] }
        }
    }
    return $inside
}

# Global route as a congestion estimate, with the overflow of each layer
proc flow_report_congestion {stage} {
    set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer 0.25
    set log [file join $::build_dir $stage.groute.log]
    utl::teeFileBegin $log
    global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $::build_dir/$stage.congestion.rpt
    utl::teeFileEnd
    set channel [open $log]
    set report [read $channel]
    close $channel
    set start [string last "Final congestion report" $report]
    set overflow {}
    foreach {line layer total} [regexp -all -inline -line {^(M\d|Total)\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} [string range $report $start end]] {
        lappend overflow "$layer $total"
    }
    puts "FLOW $stage global route overflow: [join $overflow {, }]"
}

# Every supply pin on a supply net of its kind; placement and repair add cells
# with their supplies open, so this runs after each of them
proc flow_connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 3} { puts "[$inst getName]/[[$term getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open} { flow_fail "$open supply pins are not connected" }
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc flow_clock_root {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# A port buffer at the port's pin, from one net to another
proc flow_port_buffer {term name from to} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::kit_hold_buffers 0]] $name]
    odb::dbITerm_connect [$buffer findITerm A] $from
    odb::dbITerm_connect [$buffer findITerm Y] $to
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Scan chains by placement. Each clock gets chains in proportion to its flops,
# and its flops are cut into bands by height, one band a chain, and walked in
# rows of alternating direction. SDFHx1 has only QN, so each chain inverts.
proc flow_stitch_scan {chain_count} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]

    # flops by clock port
    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [flow_clock_root [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} { flow_fail "[$inst getName] has no clock port behind its clock pin" }
        lassign [$inst getLocation] x y
        dict lappend by_clock $clock [list [$inst getName] [expr {$x / $unit}] [expr {$y / $unit}]]
    }
    set total 0
    dict for {clock flops} $by_clock { incr total [llength $flops] }

    # chains per clock, at least one each, the rest by share of flops
    set shares {}
    set given 0
    dict for {clock flops} $by_clock {
        set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
        dict set shares $clock $share
        incr given $share
    }
    while {$given < $chain_count} {
        set widest ""
        dict for {clock flops} $by_clock {
            set length [expr {[llength $flops] / double([dict get $shares $clock])}]
            if {$widest eq "" || $length > $widest_length} { set widest $clock; set widest_length $length }
        }
        dict incr shares $widest
        incr given
    }
    if {$given != $chain_count} { flow_fail "$given chains for $chain_count scan ports" }

    # order of each chain: bands by height, rows of 4.32 um inside a band
    set chains {}
    dict for {clock flops} $by_clock {
        set count [dict get $shares $clock]
        set flops [lsort -real -index 2 $flops]
        set length [llength $flops]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $length / $count}]
            set last [expr {($chain + 1) * $length / $count - 1}]
            set band [lrange $flops $first $last]
            set rows {}
            set base [lindex $band 0 2]
            foreach flop $band {
                dict lappend rows [expr {int(([lindex $flop 2] - $base) / 4.32)}] $flop
            }
            set order {}
            set forward 1
            foreach row [lsort -integer [dict keys $rows]] {
                set sorted [lsort -real -index 1 [dict get $rows $row]]
                if {!$forward} { set sorted [lreverse $sorted] }
                foreach flop $sorted { lappend order [lindex $flop 0] }
                set forward [expr {!$forward}]
            }
            lappend chains [list $clock $order]
        }
    }

    # stitch: scan_in[i] to the first SI, each QN to the next SI, the last QN to scan_out[i]
    set index 0
    set lengths {}
    set report [open $::build_dir/scan_chains.rpt w]
    puts $report "# chain clock flops first last"
    foreach chain $chains {
        lassign $chain clock order
        set in_term [$block findBTerm "scan_in\[$index\]"]
        set out_term [$block findBTerm "scan_out\[$index\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} { flow_fail "no scan port pair $index" }
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_term connect $in_net
        }
        if {[llength [$in_net getITerms]]} { flow_fail "scan_in\[$index\] already has loads" }
        set previous [odb::dbNet_create $block "scan_chain_in_$index"]
        flow_port_buffer $in_term "scan_in_buffer_$index" $in_net $previous
        foreach name $order {
            set inst [$block findInst $name]
            set si [$inst findITerm SI]
            $si disconnect
            odb::dbITerm_connect $si $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # scan_out leaves the shared tie net for the chain's last output
        $out_term disconnect
        set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
        $out_term connect $out_net
        flow_port_buffer $out_term "scan_out_buffer_$index" $previous $out_net

        lappend lengths [llength $order]
        puts $report [list $index $clock [llength $order] [lindex $order 0] [lindex $order end]]
        incr index
    }
    close $report
    puts "FLOW scan: $index chains, [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops"
}
