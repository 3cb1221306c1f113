# Batfish-PME placement steps after global placement
#
# Both steps move cells that global placement put somewhere else, so they run
# before the chains are stitched, and detailed placement legalizes them later.

set port_interfaces {host near far ctl}

proc block_single_stage {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { incr inputs }
        if {[$term isOutputSignal]} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc block_is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc block_output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return "NULL"
}

# Flops that a net reaches through buffers and inverters alone
proc block_flops_behind {net} {
    set flops {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[block_is_flop $inst]} {
            if {[[$term getMTerm] getName] eq "D"} { lappend flops $inst }
        } elseif {[block_single_stage $inst]} {
            set next [block_output_net $inst]
            if {$next ne "NULL"} { lappend flops {*}[block_flops_behind $next] }
        }
    }
    return $flops
}

# The flop that drives a net through buffers and inverters, if any
proc block_flop_ahead {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        if {[block_is_flop $driver]} { return $driver }
        if {![block_single_stage $driver]} { return "" }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { set net [$term getNet] }
        }
    }
    return ""
}

# Global placement weighs a port register's one wire to its pin against its
# many wires into the core, and left 510 of them more than 60 um inside. Every
# port register farther than port_register_pull from its pin moves straight in
# from its edge, to a depth within port_register_band.
proc block_pull_port_registers {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set pull [expr {$::port_register_pull * $unit}]
    lassign $::port_register_band inner outer

    set worst 0.0
    set pulled {}
    foreach term [$block getBTerms] {
        if {[lindex [split [$term getName] _] 0] ni $::port_interfaces} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set pin [lindex [$term getBPins] 0]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # the core edge nearest the pin decides the way in
        set gaps [list \
            [expr {abs($pin_x - [$core xMin])}] west [expr {abs([$core xMax] - $pin_x)}] east \
            [expr {abs($pin_y - [$core yMin])}] south [expr {abs([$core yMax] - $pin_y)}] north]
        set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        set along [expr {$side in {west east} ? $pin_y : $pin_x}]

        if {[$term getIoType] eq "INPUT"} {
            set flops [block_flops_behind $net]
        } else {
            set flops [block_flop_ahead $net]
        }
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance <= $pull} continue
            set worst [expr {max($worst, $distance / $unit)}]
            lappend pulled [list $side $along [$flop getName] $flop $pin_x $pin_y]
        }
    }

    # With one depth for all, run5 stacked the near port's 705 pulled
    # registers two to a point in full rows, and their clock gates ended 15
    # to 25 um from their flops. Instead, the registers of an edge, in pin
    # order, step through the band by the golden ratio of its depth, so that
    # both skid entries of a bit and neighbouring bits land apart and any
    # stretch of the edge fills the band evenly.
    set step [expr {(sqrt(5.0) - 1) / 2}]
    set moved 0
    foreach side {west east south north} {
        set fraction 0.0
        set registers [lsort -real -index 1 [lsort -dictionary -index 2 [lsearch -all -inline -index 0 $pulled $side]]]
        foreach register $registers {
            lassign $register -> -> -> flop pin_x pin_y
            set depth [expr {($inner + $fraction * ($outer - $inner)) * $unit}]
            switch $side {
                west  { set x [expr {$pin_x + $depth}]; set y $pin_y }
                east  { set x [expr {$pin_x - $depth}]; set y $pin_y }
                south { set x $pin_x; set y [expr {$pin_y + $depth}] }
                north { set x $pin_x; set y [expr {$pin_y - $depth}] }
            }
            $flop setLocation [expr {int($x)}] [expr {int($y)}]
            set fraction [expr {fmod($fraction + $step, 1.0)}]
            incr moved
        }
    }
    puts [format "FLOW place: %d port registers pulled to %.0f to %.0f um from their pins, farthest was %.1f um" \
        $moved $inner $outer $worst]
}

# Clock gates

proc block_clock_sinks {gate} {
    set sinks {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend sinks $term }
    }
    return $sinks
}

proc block_term_center {term} {
    lassign [[$term getInst] getLocation] x y
    list $x $y
}

# Split a list of clock pins into count groups by k-means on their places,
# seeded at even steps along the wider side
proc block_cluster {terms count} {
    set points {}
    foreach term $terms { lappend points [list $term {*}[block_term_center $term]] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centers [lrange $point 1 2]
    }

    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point term x y
            set best 0
            set best_distance ""
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centers $index] center_x center_y
                set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
                if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set moved 0
        for {set index 0} {$index < $count} {incr index} {
            set group [lindex $groups $index]
            if {![llength $group]} continue
            set center [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
                [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]]
            if {$center ne [lindex $centers $index]} { set moved 1 }
            lset centers $index $center
        }
        if {!$moved} break
    }
    set result {}
    foreach group $groups center $centers {
        if {[llength $group]} { lappend result [list $center [lmap point $group { lindex $point 0 }]] }
    }
    return $result
}

proc block_span {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        lassign [block_term_center $term] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# A clock gate drives one 64-bit slice, whose flops global placement spreads
# along the datapath: the widest slices spanned 150 um, and their leaf wires
# broke the clock slew limit. Each gate is cloned until every copy drives one
# compact group of at most gate_cluster_flops flops within gate_cluster_span,
# which one clock buffer can drive as a leaf, and each copy moves to the middle
# of its group. The clones share the gate's clock, enable and test inputs, so
# they gate exactly as the original does.
proc block_split_clock_gates {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set limit [expr {$::gate_cluster_span * $unit}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }

    set clones 0
    set split 0
    foreach gate $gates {
        set sinks [block_clock_sinks $gate]
        if {![llength $sinks]} continue
        set span [block_span $sinks]
        set count [expr {max(int(ceil($span / $limit)), int(ceil([llength $sinks] / double($::gate_cluster_flops))))}]
        set groups [block_cluster $sinks $count]
        if {[llength $groups] > 1} { incr split }

        set index 0
        foreach group $groups {
            lassign $group center terms
            lassign $center x y
            if {$index == 0} {
                set copy $gate
            } else {
                set name [$gate getName]_split_$index
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK ENA SE} {
                    odb::dbITerm_connect [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block ${name}_clk]
                $net setSigType CLOCK
                odb::dbITerm_connect [$copy findITerm GCLK] $net
                foreach term $terms {
                    $term disconnect
                    odb::dbITerm_connect $term $net
                }
                incr clones
            }
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts [format "FLOW place: %d clock gates at their flops, %d of them split into %d more copies" \
        [llength $gates] $split $clones]
}

# Enable trees

# Macros with their halos and the pin channels, which a placed buffer must avoid
proc block_keepouts {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $unit)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc block_in_keepout {x y boxes} {
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return 1 }
    }
    return 0
}

# Split pins ({term x y}) in halves across their wider side until every group
# has at most pins pins within span (half perimeter)
proc block_split_pins {points span pins} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $pins && $width + $height <= $span} { return [list $points] }

    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [block_split_pins [lrange $sorted 0 [expr {$half - 1}]] $span $pins] \
        [block_split_pins [lrange $sorted $half end] $span $pins]
}

# A planned buffer tree on one net. Its loads are split into groups, each
# group gets a buffer at its centroid, and the buffers are grouped again
# within twice the span, until one group is left for the net's own driver. A
# centroid on a macro, halo or pin channel takes the place of the group's
# nearest pin instead. Grouped by count alone above the first level, a
# buffer of the s3 stall tree sat 40 um south of half its loads and the
# path ran back north to them (run10 at global route).
proc block_buffer_tree {net prefix pins span} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::stall_tree_buffer]
    set boxes [block_keepouts]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }

    set span [expr {$span * [$block getDbUnitsPerMicron]}]
    set counts {}
    while {1} {
        set points [lmap term $loads { list $term {*}[block_term_center $term] }]
        set groups [block_split_pins $points $span $pins]
        if {[llength $groups] == 1} break

        set level [expr {[llength $counts] + 1}]
        set count 0
        set loads {}
        foreach group $groups {
            if {[llength $group] == 1} {
                lappend loads [lindex $group 0 0]
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
            if {[block_in_keepout $x $y $boxes]} {
                set distances [lmap point $group {
                    list [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}] {*}[lrange $point 1 2]
                }]
                lassign [lindex [lsort -integer -index 0 $distances] 0] -> x y
            }

            set name ${prefix}_${level}_$count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set term [lindex $point 0]
                $term disconnect
                odb::dbITerm_connect $term $output
            }
            odb::dbITerm_connect [$buffer findITerm A] $net
            odb::dbITerm_connect [$buffer findITerm Y] $output
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend loads [$buffer findITerm A]
            incr count
        }
        lappend counts $count
        set span [expr {2 * $span}]
    }
    return $counts
}

# The copier stall (the copy read tracker's hazard) reaches the enables of
# the queues' slice gates and the pipeline's stage gates through a few levels
# of logic. An enable is timed to its gate's clock pin, about 130 ps ahead of
# the gate's flops, and each cloned gate's enable net spans its datapath, so
# every enable net in the stall's cone gets a planned tree. Global placement's
# buffers on these nets go first, so that each tree starts at its logic driver.
proc block_stall_trees {} {
    set block [ord::get_db_block]

    # enable nets in the cone, which ends at flops and macros
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match $::stall_source [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend nets [block_output_net $inst]
        }
    }
    set seen {}
    set enables {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} {
                if {[[$term getMTerm] getName] eq "ENA" && [$net getName] ni $enables} { lappend enables [$net getName] }
            } elseif {![$master isSequential] && ![$master isBlock]} {
                lappend nets [block_output_net $inst]
            }
        }
    }

    # back to the logic driver
    set roots {}
    foreach name $enables {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        while {1} {
            set driver "NULL"
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    $term disconnect
                    odb::dbITerm_connect $term $input
                }
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
        if {[$net getName] ni $roots} { lappend roots [$net getName] }
    }

    set buffers 0
    set index 0
    foreach name $roots {
        set net [$block findNet $name]
        set fanout [llength [$net getITerms]]
        set counts [block_buffer_tree $net stall_tree_$index $::stall_tree_pins $::stall_tree_span]
        incr buffers [tcl::mathop::+ 0 {*}$counts]
        puts [format "FLOW place: stall tree %d on %s, %d pins, %s buffers by level" \
            $index $name [expr {$fanout - 1}] [expr {[llength $counts] ? [join $counts /] : "no"}]]
        incr index
    }
    puts "FLOW place: [llength $enables] gate enable nets behind the copier stall, $buffers tree buffers"
}

# Loads behind buffers come back onto the net itself
proc block_pull_through_buffers {net} {
    set again 1
    while {$again} {
        set again 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {![string match BUF* [[$load getMaster] getName]]} continue
            set output [block_output_net $load]
            foreach next [$output getITerms] {
                if {[$next isInputSignal]} {
                    $next disconnect
                    odb::dbITerm_connect $next $net
                }
            }
            odb::dbInst_destroy $load
            odb::dbNet_destroy $output
            set again 1
            break
        }
    }
}

# A tier port's R skid reads its two entries in turn, and the entry select
# (skid_read_q, one flop) drives the data multiplexers of all 512 return bits
# and the read return's tier multiplexers behind them: about 1,560 pins spread
# from the port's skid slices to the return slices. Left to the placement
# repair, the net became a chain of buffers, and its far end set the worst
# setup paths of run7 and run8. Each select net gets a planned tree, as the
# stall's enables do; buffers that global placement left on it go first.
proc block_select_trees {} {
    set block [ord::get_db_block]
    set sources {}
    foreach inst [$block getInsts] {
        foreach pattern $::select_tree_sources {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend sources $inst
            }
        }
    }
    if {[llength $sources] == 0} { flow_fail "no flop matches the select tree sources $::select_tree_sources" }

    set buffers 0
    set index 0
    foreach inst $sources {
        set net [block_output_net $inst]
        block_pull_through_buffers $net
        set fanout [llength [$net getITerms]]
        set counts [block_buffer_tree $net select_tree_$index $::stall_tree_pins $::stall_tree_span]
        incr buffers [tcl::mathop::+ 0 {*}$counts]
        puts [format "FLOW place: select tree %d from %s on %s, %d pins, %s buffers by level" \
            $index [$inst getName] [$net getName] [expr {$fanout - 1}] \
            [expr {[llength $counts] ? [join $counts /] : "no"}]]
        incr index
    }
    puts "FLOW place: [llength $sources] skid select nets, $buffers tree buffers"
}

# The buffer that buffer_ports put behind an input port, its only load
proc block_port_buffer {port} {
    set loads {}
    foreach term [[$port getNet] getITerms] {
        if {[$term isInputSignal]} { lappend loads [$term getInst] }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        flow_fail "port [$port getName] has no buffer of its own"
    }
    lindex $loads 0
}

# Whether an instance reaches an output port through at most depth
# combinational cells
proc block_reaches_output {inst depth} {
    set net [block_output_net $inst]
    if {$net eq "NULL"} { return 0 }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[block_reaches_output $load [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

# The core reset enters at the notch's inner corner and reaches about 1,600
# synchronous-reset gates, most of them in the remap valid and migrating bits
# in the northwest leg. Left to the placement repair, it became a chain of
# eight buffers with 39 to 84 loads each, and its far end set run14's worst
# setup paths. Each reset port gets a planned tree behind its port buffer,
# which took the remap registers' worst slack at global route from +2.8 ps
# (run15) to +401.2 ps (trial rst-2). The first version also put the gates
# toward the port readies and valids on the tree, and the host outputs fell
# from +116.8 to +68.3 ps (trial rst-1).
proc block_reset_trees {} {
    set block [ord::get_db_block]
    set buffers 0
    set index 0
    foreach name $::reset_tree_ports {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} { flow_fail "no port $name for a reset tree" }
        set port_buffer [block_port_buffer $port]
        set net [block_output_net $port_buffer]
        block_pull_through_buffers $net

        # Gates on a path to an output port (the port readies and valids)
        # have no clock latency to spend, so they get a buffer of their own
        # beside the port buffer, off the tree, and the placement repair
        # buffers their net as one.
        set direct_buffer [odb::dbInst_create $block [$port_buffer getMaster] reset_direct_$index]
        set direct [odb::dbNet_create $block reset_direct_${index}_net]
        odb::dbITerm_connect [$direct_buffer findITerm A] [$port getNet]
        odb::dbITerm_connect [$direct_buffer findITerm Y] $direct
        lassign [$port_buffer getLocation] x y
        $direct_buffer setLocation $x $y
        $direct_buffer setPlacementStatus PLACED
        set outputs 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [block_reaches_output [$term getInst] $::reset_direct_depth]} {
                $term disconnect
                odb::dbITerm_connect $term $direct
                incr outputs
            }
        }

        set fanout [llength [$net getITerms]]
        set counts [block_buffer_tree $net reset_tree_$index $::stall_tree_pins $::stall_tree_span]
        incr buffers [tcl::mathop::+ 0 {*}$counts]
        puts [format "FLOW place: reset tree %d from %s on %s, %d pins, %s buffers by level; %d pins toward output ports on %s" \
            $index $name [$net getName] [expr {$fanout - 1}] \
            [expr {[llength $counts] ? [join $counts /] : "no"}] $outputs [$direct getName]]
        incr index
    }
    puts "FLOW place: [llength $::reset_tree_ports] reset nets, $buffers tree buffers"
}

# The scan enable reaches every scan flop's SE pin and the clock gates' test
# enables, about 23,800 pins. The placement repair buffered it as one net, and
# its leaf buffers took up to 34 pins over 50 by 56 um, so in the near port's
# read-data strip (95% of the area in cells) the routed leaves kept 16 of
# run15's 19 slew misses through two ECO rounds. The net gets a planned tree
# behind its port buffer, with leaves of at most scan_tree_pins pins within
# scan_tree_span. The enable is held by case analysis in func mode and has
# 10 ns in shift, so the tree is built for slew and not for delay.
proc block_scan_enable_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm $::scan_enable_port]
    if {$port eq "NULL"} { flow_fail "no port $::scan_enable_port for the scan enable tree" }
    set net [block_output_net [block_port_buffer $port]]
    block_pull_through_buffers $net

    set fanout [llength [$net getITerms]]
    set counts [block_buffer_tree $net scan_tree $::scan_tree_pins $::scan_tree_span]
    puts [format "FLOW place: scan enable tree on %s, %d pins, %s buffers by level" \
        [$net getName] [expr {$fanout - 1}] [expr {[llength $counts] ? [join $counts /] : "no"}]]
}
