# Batfish-PME timing ECO on the routed database

# the clock tree's procedures, for the balance of the clock gates
source $::block_dir/clock.tcl

# In run6 a round's repair took 12 minutes and each routing attempt 45 or
# more (10 of them in pin access), so make signoff first allowed one round.
# An attempt that stops on a pin without access point (DRT-1231) names one
# or two nets that the repair had not touched. In run11 each of four
# attempts named other flops' scan enable pins after the named nets had lost
# their wires, so destroying the named nets does not converge. After the
# first stop every net loses its wires and keeps its global route guides,
# and the second attempt routes the whole block on them, as the detailed
# route stage does. A third attempt is left for a stop of another kind that
# names nets.
# Trial eco-2 ran a second round on run12's database: its incremental route
# ended clean in 14 minutes, hold at FF went from -6.4 to -1.9 ps and slew
# pins from 164 to 107, so make signoff allows two rounds. A second round
# starts only while the rounds so far took less than eco_stage_minutes, so
# that a first round that had to route the whole block again (52 minutes in
# run12) still leaves make signoff within a working session.
# In run13 the second round still took setup from -15.1 to -8.7 ps and TNS
# from -671 to -102 ps on the flow's extraction, so a third round may follow
# while the first two took less than eco_stage_minutes (run13: 50 and 45).
# In run20 each round routed the whole block after DRT-1231 and took about
# an hour: round 1 took setup from -41.5 to -15.7 ps and slew pins from 776
# to 12, round 2 only to -14.1 ps and 3 pins in another 59 minutes. With
# 50 minutes a round that routed the whole block again is the last, so that
# make signoff and its sign-off end within a working session.
set eco_max_rounds 3
set eco_stage_minutes 50
set eco_hold_buffer_percent 10
set eco_route_attempts 3

# The detailed route stage ends clean in 13 passes. An ECO route that still
# has violations after 20 has stalled (run6 stood at 821 from pass 7 on), and
# the round is better dropped than left to run to the stage's 64.
set eco_route_iterations 20

# Wall-clock budget of a round's routing attempts together. A converging
# attempt routes about 2,000 new cells in 45 minutes or less (11 minutes of
# pin access, two passes of about 14 minutes over the whole design, then
# short passes). In run6 the stalled attempt ran 6 to 8 minutes a pass
# from its fourth pass on, 20 passes would have taken about 2.5 hours, and
# make signoff has to end within a working session. A session that reaches
# the budget is stopped; the round is then dropped as for any route that
# does not end clean. In run10 two attempts took 21 minutes. A route of the
# whole block took 37 minutes in the detailed route stage (run11), and
# run11's first attempt stopped after 6. In run16 the first attempt stopped on
# DRT-1231 after 12 minutes, and the route of the whole block that followed
# was stopped in its 58th pass after 63 minutes, still at two violations. The
# same route again in a copy of the build (trial eco-retry) ended clean in its
# 43rd pass after 48 minutes. The budget now lets such a route finish its
# passes and leaves room for one attempt on its wires after it.
set eco_route_minutes 100

# A route of the whole block can stall on a few violations. In run16 it
# stood at 3 and then 2 metal spacing violations from its 10th pass to its
# 58th, where the routing budget stopped it, and the round was dropped
# (run15's first round had ended clean in its 32nd pass). A route
# that ends with at most eco_retry_violations violations beyond its input's
# is kept, and the next attempt routes again on its wires in a fresh session.
set eco_retry_violations 10

# The router keeps the C library's default of one memory arena per thread.
# With two arenas its eleven threads waited on each other: pin access of the
# changed design ran 51 minutes for 30,000 of about 70,000 instance groups,
# against 9 minutes for all of them in the detailed route stage.
set eco_route_environment {}

# Clock gates balanced on the extracted wires. The tree's estimate prices
# every clock net at one fitted RC, while the resistance-aware global route
# takes the long branch nets to M6 and M7. In run12 the copier FIFO's gates
# hang off such branches: on the placement estimate their flops came at 324
# to 330 ps with the ungated flops at 325, and on the extracted wires at 268
# to 277 ps against 301, the flop spread's early end. The gates of the near
# port and far queue kept their estimate within 2 ps and set its late end
# (355.5 ps). Each round therefore moves every gate whose flops' mean is
# more than eco_clock_tolerance_ps from the ungated flops' mean: an early
# gate gets delay buffers ahead of its clock pin, and a late gate loses
# delay buffers that the tree stage put there, about eco_clock_delay_ps each.
# On run12's final wires (trial clk-eco, new nets unpriced) a tolerance of
# 11 ps moved 179 gates and 20 ps moved 95 (32 delayed, 63 hastened), and
# both left the gated flops within 281 to 347 ps against 268 to 355.5.
# Off until a round with it has been routed and extracted: no whole run or
# routed trial has used it yet.
set eco_clock_balance 0
set eco_clock_tolerance_ps 20.0
set eco_clock_delay_ps 22.0

# Nets that break the slew limit on the extracted wires get a stronger
# driver before the repair. The repair prices each net on its placement
# estimate, which does not know the router's detours: in trial eco-2 it
# reported 96 nets repaired and 0 remaining, and 106 slew pins were still
# there. The nets were detours (run12: net17858 routed 250 um on a 124 um
# Steiner tree, _015028_ 176 um on 41 um). A buffer that drives such a net
# becomes eco_slew_buffer, in place, so the net keeps its extracted wire. A
# buffer inserted behind another driver would leave that wire's extraction
# on the driver's net until the next extraction, so such nets, and those
# that a port drives, are left to the repair and the next round. On run12's
# final wires 57 of the 81 nets had a buffer as driver, and making them
# BUFx12f took the slew pins from 164 to about 77 (trial clk-eco). On from
# run14, the first routed use; the clock balance stays off, since run13's
# flops met the spread (62.2 ps against 80) without it.
set eco_slew_drivers 1
set eco_slew_buffer BUFx12f_ASAP7_75t_L
# A logic cell that drives such a net takes the smallest drive strength of
# its function and threshold voltage that is at least twice its own (or the
# strongest above it), also in place: in trial clk-eco 24 of the 81 nets had
# a logic cell as driver, which the buffer step left alone.
set eco_slew_logic 1
# and a net still over the limit then gets a buffer halfway to its sinks
# (eco_split_slew_nets)
set eco_slew_split 1
set eco_split_buffer BUFx6f_ASAP7_75t_L

# A round gains when one of these moves by more than its step
set eco_gain_setup_ps 2.0
set eco_gain_hold_ps 2.0
set eco_gain_tns_fraction 0.02

# Each step of a round runs in a session of its own, for two reasons. The
# detailed router alone needs about 20 GB on this block, and the timer with
# two corners of parasitics adds 4 GB. And extraction rewrites the wires
# that it measures (below), so its session must not be the one that writes
# the database.
proc eco_session {name command {environment {}} {limit_seconds 0}} {
    set script $::build_dir/15_eco.$name.tcl
    set channel [open $script w]
    puts $channel "source [list $::flow_root/flow/lib/route.tcl]"
    puts $channel "source [list $::block_dir/eco.tcl]"
    puts $channel $command
    close $channel

    set log $::build_dir/15_eco.$name.log
    set usage $::build_dir/15_eco.$name.time
    # timeout signals its whole process group, the router included, and
    # ends with status 124
    set limit {}
    if {$limit_seconds > 0} { set limit [list timeout [expr {int($limit_seconds)}]s] }
    set started [clock seconds]
    set failed [catch {
        exec env {*}$environment {*}$limit /usr/bin/time -f "%e %M" -o $usage [info nameofexecutable] \
            -no_init -exit -threads $::env(THREADS) $script >& $log
    } message options]
    set status 0
    if {$failed} {
        set status -1
        if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set status [lindex [dict get $options -errorcode] 2] }
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^FLOW.*$} $text] { puts $line }

    set seconds [expr {[clock seconds] - $started}]
    set kilobytes 0
    if {[file exists $usage] && [file size $usage] > 0} {
        set channel [open $usage]
        regexp {([\d.]+) (\d+)\s*$} [read $channel] -> seconds kilobytes
        close $channel
    }
    return [list $status $seconds [expr {$kilobytes / 1048576.0}]]
}

# OpenRCX orders every wire before it measures them, and the ordering is
# not geometry-preserving (a clean route came back with shorts), so each
# extraction runs on a copy of the database in a session of its own
proc eco_extract {database stage} {
    set script $::build_dir/$stage.extract.tcl
    set spef $::build_dir/$stage.spef
    set channel [open $script w]
    puts $channel "read_db [list $database]"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file [list $::kit_rcx_rules]"
    puts $channel "write_spef [list $spef]"
    close $channel

    file delete $spef
    set log $::build_dir/$stage.extract.log
    if {[catch {exec [info nameofexecutable] -no_init -exit -threads $::env(THREADS) $script >& $log} message]} {
        flow_fail "extraction of $database stopped: $message (see $log)"
    }
    if {![file exists $spef] || [file size $spef] == 0} { flow_fail "extraction of $database wrote no SPEF" }

    # Placement estimates first, so that the resizer prices the nets that it
    # changes. Every net in the SPEF then replaces its estimate.
    eco_read_spef $spef
    flow_constraints_on_wires [list eco_read_spef $spef]
}

proc eco_read_spef {spef} {
    estimate_parasitics -placement
    foreach corner $::flow_corners {
        read_spef -corner $corner $spef
    }
}

proc eco_figures {} {
    return [dict create \
        setup_wns [flow_worst max SS] \
        setup_tns [format %.1f [total_negative_slack -corner SS -max]] \
        setup_count [sta::endpoint_violation_count max] \
        hold_ff [flow_worst min FF] \
        hold_ss [flow_worst min SS] \
        hold_count [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        cap [sta::max_capacitance_violation_count]]
}

proc eco_summary {figures} {
    dict with figures {
        return "setup WNS $setup_wns ps, TNS $setup_tns ps at SS ($setup_count endpoints), hold $hold_ff ps at FF and $hold_ss ps at SS ($hold_count endpoints), slew $slew, cap $cap"
    }
}

# A group without paths counts as met
proc eco_slack {figures key} {
    set value [dict get $figures $key]
    return [expr {$value eq "none" ? 1e6 : $value}]
}

proc eco_met {figures} {
    foreach key {setup_wns hold_ff hold_ss} {
        if {[eco_slack $figures $key] < 0} { return 0 }
    }
    return [expr {[dict get $figures slew] + [dict get $figures cap] == 0}]
}

proc eco_gains {before after} {
    set better_setup [expr {[eco_slack $after setup_wns] - [eco_slack $before setup_wns] > $::eco_gain_setup_ps}]
    set better_hold [expr {[eco_slack $after hold_ff] - [eco_slack $before hold_ff] > $::eco_gain_hold_ps}]
    set tns [dict get $before setup_tns]
    set better_tns [expr {$tns < 0 && [dict get $after setup_tns] - $tns > -$tns * $::eco_gain_tns_fraction}]
    set fewer_electrical [expr {[dict get $after slew] + [dict get $after cap] < [dict get $before slew] + [dict get $before cap]}]
    return [expr {$better_setup || $better_hold || $better_tns || $fewer_electrical}]
}

# Mean clock latency at SS of the ungated flops of clk, and of the flops
# behind each clock gate
proc eco_gate_latencies {} {
    set gated {}
    set ungated {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        if {![dict exists $corners SS]} continue
        set term [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        if {$term eq "NULL"} continue
        set latency [expr {1e12 * [dict get $corners SS]}]
        set gate [block_gate_of [$term getNet]]
        if {$gate eq ""} { lappend ungated $latency } else { dict lappend gated [$gate getName] $latency }
    }
    if {![llength $ungated]} { flow_fail "no ungated flop of clk has a clock latency" }
    return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] $gated \
        [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated]]
}

proc eco_balance_clock_gates {round} {
    lassign [eco_gate_latencies] target gated low high
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_balance_buffer]
    set means [dict map {name values} $gated { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    set delayed 0
    set bypassed 0
    set hastened 0
    set stuck 0
    dict for {name mean} $means {
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        set offset [expr {$target - $mean}]
        set count [expr {int(abs($offset) / $::eco_clock_delay_ps + 0.5)}]
        if {$offset > $::eco_clock_tolerance_ps} {
            lassign [$gate getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set buffer_name ${name}_delay_eco${round}_$index
                set buffer [odb::dbInst_create $block $master $buffer_name]
                set net [odb::dbNet_create $block ${buffer_name}_net]
                $net setSigType CLOCK
                set input [$clock_pin getNet]
                $clock_pin disconnect
                odb::dbITerm_connect $clock_pin $net
                odb::dbITerm_connect [$buffer findITerm A] $input
                odb::dbITerm_connect [$buffer findITerm Y] $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            incr added $count
            incr delayed
        } elseif {$offset < -$::eco_clock_tolerance_ps} {
            # delay buffers straight ahead of the clock pin, nearest first
            set removed 0
            while {$removed < $count} {
                set net [$clock_pin getNet]
                set driver [block_driver $net]
                # names hold brackets, so the prefix is compared as a string
                if {$driver eq "NULL" || ![string equal -length [string length ${name}_delay_] ${name}_delay_ [$driver getName]]} break
                if {[llength [$net getITerms]] != 2} break
                set input [[$driver findITerm A] getNet]
                $clock_pin disconnect
                odb::dbITerm_connect $clock_pin $input
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                incr removed
            }
            if {$removed} { incr hastened } else { incr stuck }
            incr bypassed $removed
        }
    }
    puts [format "FLOW 15_eco round %d clock gates: ungated flops %.1f to %.1f ps, mean %.1f; gate means %.1f to %.1f ps; %d delay buffers ahead of %d early gates, %d bypassed ahead of %d late gates, %d late gates without one" \
        $round $low $high $target $earliest $latest $added $delayed $bypassed $hastened $stuck]
}

proc eco_drive_slew_nets {report round} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set block [ord::get_db_block]
    set section ""
    set seen {}
    set resized 0
    set upsized 0
    set others 0
    set ports 0
    set clocks 0
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section ne "slew" || ![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { flow_fail "slew report $report names $name, which is neither pin nor port" }
        # by object, not by name: a net named after a bus bit (replay_data[155])
        # is escaped in the database, and a lookup by its STA name misses it
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL"} { flow_fail "slew report $report names $name, whose net is not in the database" }
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} { incr ports; continue }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # clock nets are the tree's
        if {[$net getSigType] eq "CLOCK" || [string match ICG* $master]} { incr clocks; continue }
        # odb edits, since the resizer's own commands stop on the mix of
        # estimated and extracted parasitics (EST-0104)
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|SL)$} $master -> size vt]} {
            if {$size >= 12} continue
            set stronger [[ord::get_db] findMaster [regsub {_L$} $::eco_slew_buffer _$vt]]
            if {$stronger eq "NULL"} { flow_fail "no master [regsub {_L$} $::eco_slew_buffer _$vt]" }
            $inst swapMaster $stronger
            incr resized
        } elseif {$::eco_slew_logic && [set stronger [eco_stronger_master $master]] ne ""} {
            if {![$inst swapMaster [[ord::get_db] findMaster $stronger]]} { flow_fail "$master of [$inst getName] would not swap to $stronger" }
            incr upsized
        } else {
            incr others
        }
    }
    puts "FLOW 15_eco round $round slew: [dict size $seen] nets over the limit on extracted wires, $resized buffers made $::eco_slew_buffer, $upsized logic cells made stronger; $others driven by other cells, $ports by input ports and $clocks clock nets left to the repair"
}

# Nets still over the slew limit after the drivers step, on the extracted
# wires with the new masters, are split: a buffer (eco_split_buffer) halfway
# between the driver and the sinks over the limit drives those sinks, so the
# wire that each stage drives is about half as long. A stronger driver cannot
# help a net whose own wire resistance sets the slew: on run13's second-round
# wires the drivers step left 72 slew pins, among them the far port's ready
# net (place18524, 119 loads, 327 ps at its far sinks after BUFx12f), which
# also set run13's worst setup path. The new nets are priced on the
# placement estimate until the round's extraction. On those wires (trial
# split, no route) the drivers step took 53 nets and 119 slew pins to 60,
# and the split put 14 buffers on the 15 nets left, leaving 3 pins by the
# timer's count (the split nets keep their old extraction until the next).
proc eco_split_slew_nets {round} {
    set report $::build_dir/15_eco.round$round.split.rpt
    report_check_types -max_slew -violators > $report
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set section ""
    set sinks {}
    set drivers {}
    set sta_nets {}
    foreach line $lines {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section ne "slew" || ![string match *VIOLATED* $line]} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue ;# a port: its net is left to the repair
        set sta_net [get_nets -of_objects $pin]
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL"} { flow_fail "slew report $report names $name, whose net is not in the database" }
        dict set sta_nets $net $sta_net
        if {[[sta::sta_to_db_pin $pin] isOutputSignal]} { dict set drivers $net 1 } else { dict lappend sinks $net $pin }
    }
    set split 0
    set skipped 0
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::eco_split_buffer]
    if {$master eq "NULL"} { flow_fail "no master $::eco_split_buffer" }
    foreach net [lsort -unique [concat [dict keys $sinks] [dict keys $drivers]]] {
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK" ||
            [string match ICG* [[[$driver getInst] getMaster] getName]]} { incr skipped; continue }
        if {[dict exists $sinks $net]} {
            set pins [dict get $sinks $net]
        } else {
            set pins [get_pins -of_objects [dict get $sta_nets $net] -filter "direction == input"]
        }
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set bbox [[sta::sta_to_db_inst [$pin instance]] getBBox]
            set x [expr {$x + ([$bbox xMin] + [$bbox xMax]) / 2.0}]
            set y [expr {$y + ([$bbox yMin] + [$bbox yMax]) / 2.0}]
        }
        set box [[$driver getInst] getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 + $x / [llength $pins]) / 2.0}]
        set y [expr {(([$box yMin] + [$box yMax]) / 2.0 + $y / [llength $pins]) / 2.0}]
        # odb edits, as in the drivers step: insert_buffer stops on EST-0104
        set buffer_name eco${round}_split_$split
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set output [odb::dbNet_create $block ${buffer_name}_net]
        foreach pin $pins {
            set term [sta::sta_to_db_pin $pin]
            $term disconnect
            odb::dbITerm_connect $term $output
        }
        odb::dbITerm_connect [$buffer findITerm A] $net
        odb::dbITerm_connect [$buffer findITerm Y] $output
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts "FLOW 15_eco round $round split: [expr {$split + $skipped}] nets over the slew limit after the drivers step, $split split by a $::eco_split_buffer halfway to their sinks over the limit, $skipped driven by ports or clock gates left to the repair"
}

# Drive strength of a master name's size field: xp33 0.33, x1p5 1.5, x4 4
proc eco_drive_size {field} {
    return [expr {[string map {p .} [regsub {^p} $field 0p]]}]
}

# The same function and threshold voltage at the smallest drive strength of
# at least twice the master's, or the strongest above it when none is twice
# as strong, leaving out the kit's don't-use cells; "" for sequential, clock
# and physical cells, and when nothing stronger has the same pins
proc eco_stronger_master {master} {
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_(L|SL|R)$} $master -> function field vt]} { return "" }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|DECAP|FILL|TAP|CKINV|HB)} $function]} { return "" }
    if {![info exists ::eco_families($function,$vt)]} {
        set family {}
        foreach lib [[ord::get_db] getLibs] {
            foreach candidate [$lib getMasters] {
                if {[regexp "^${function}x(p?\[0-9\]+(?:p\[0-9\]+)?)_ASAP7_75t_${vt}\$" [$candidate getName] -> size]} {
                    lappend family [list [eco_drive_size $size] [$candidate getName] [lsort [lmap term [$candidate getMTerms] {$term getName}]]]
                }
            }
        }
        set ::eco_families($function,$vt) [lsort -real -index 0 $family]
    }
    set own [eco_drive_size $field]
    set pins [lsort [lmap term [[[ord::get_db] findMaster $master] getMTerms] {$term getName}]]
    set choice ""
    foreach entry $::eco_families($function,$vt) {
        lassign $entry size name terms
        if {$size <= $own || $terms ne $pins || $name in $::kit_dont_use} continue
        set choice $name
        if {$size >= 2 * $own} break
    }
    return $choice
}

proc eco_write_dict {file values} {
    set channel [open $file w]
    puts $channel $values
    close $channel
}

proc eco_read_dict {file} {
    set channel [open $file]
    set values [string trim [read $channel]]
    close $channel
    return $values
}

# Master and place of every cell, and the pins of every signal net
proc eco_snapshot {} {
    array unset ::eco_cells
    array unset ::eco_nets
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set ::eco_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set ::eco_nets([$net getName]) [eco_pins $net]
    }
}

proc eco_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

# Outline and pin shapes of a master. A threshold-voltage swap keeps them,
# so it leaves the cell's wires valid.
proc eco_footprint {master_name} {
    if {![info exists ::eco_footprints($master_name)]} {
        set master [[ord::get_db] findMaster $master_name]
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    lappend shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set ::eco_footprints($master_name) [lsort $shapes]
    }
    return $::eco_footprints($master_name)
}

# New cells, and cells with a master of another footprint
proc eco_changed_cells {} {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists ::eco_cells($name)]} {
            incr added
        } elseif {[eco_footprint [lindex $::eco_cells($name) 0]] ne [eco_footprint [[$inst getMaster] getName]]} {
            incr resized
        }
    }
    return [list $added $resized]
}

# Legalise the new and resized cells only: every other placed cell is locked
# while the placer runs, so no routed neighbour moves
proc eco_legalise {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[info exists ::eco_cells($name)] &&
            [eco_footprint [lindex $::eco_cells($name) 0]] eq [eco_footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Signal nets that are new, or whose pins changed, or one of whose cells has
# moved, turned or taken a master with other pin shapes since the snapshot
proc eco_changed_nets {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists ::eco_cells($name)]} {
            set moved_cells($name) 1
            continue
        }
        lassign $::eco_cells($name) master location orient
        set new_master [[$inst getMaster] getName]
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] ||
            ($master ne $new_master && [eco_footprint $master] ne [eco_footprint $new_master])} {
            set moved_cells($name) 1
        }
    }
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![info exists ::eco_nets($name)] || $::eco_nets($name) ne [eco_pins $net]} {
            lappend changed $net
            continue
        }
        foreach term [$net getITerms] {
            if {[info exists moved_cells([[$term getInst] getName])]} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

proc eco_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Every signal and clock net loses its wires; power and special nets keep
# theirs. Returns the nets destroyed, and of those how many have global route
# guides in the database and how many have none.
proc eco_destroy_all_wires {} {
    set destroyed 0
    set guided 0
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[llength [$net getGuides]]} { incr guided } else { incr unguided }
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return [list $destroyed $guided $unguided]
}

# repair_timing moves a fully routed design to incremental global routing
# for each net that it changes, a FastRoute call per move on this block.
# The wires are judged by extraction at the end of each round, so the
# repair runs on placement estimates for the nets that it touches.
proc eco_repair_timing {args} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} { return 0 }
    set failed [catch {repair_timing {*}$args} message options]
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    return -options $options $message
}

# First session of a round: timing of the routed database on extracted
# wires, then the repair, legalisation and global route of the changed nets
# into 15_eco.groute.odb. It stops short of the repair when every check is
# met or when the previous round gained too little.
proc eco_repair_session {input label round {forced ""}} {
    flow_open_late $input
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
    set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer $::global_route_adjustment

    eco_extract $::build_dir/$input.odb $label
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/$label.electrical.rpt
    flow_report_corners $label
    if {$input eq "14_droute"} { flow_write_endpoint_slacks $input }
    set figures [eco_figures]
    eco_write_dict $::build_dir/$label.figures $figures
    if {$forced ne ""} { eco_write_dict $::build_dir/15_eco.figures $figures }

    set decision repair
    if {$forced ne ""} {
        set decision "$forced, so the stage ends on $input"
    } elseif {[eco_met $figures]} {
        set decision "every check met"
    } elseif {$round > 1 && ![eco_gains [eco_read_dict $::build_dir/15_eco.figures] $figures]} {
        set decision "round [expr {$round - 1}] gained too little"
    } elseif {$round > $::eco_max_rounds} {
        set decision "$::eco_max_rounds rounds done"
    }
    eco_write_dict $::build_dir/15_eco.figures $figures
    eco_write_dict $::build_dir/15_eco.decision $decision

    # the last extraction gives the stage's own reports
    if {$decision ne "repair"} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/15_eco.electrical.rpt
        flow_report_cells
        flow_report_corners 15_eco
        flow_write_endpoint_slacks 15_eco
        flow_save 15_eco
        return
    }

    # repair on the extracted wires
    eco_snapshot
    set cells_before [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental -congestion_iterations 5 -allow_congestion
    if {$::eco_clock_balance} { eco_balance_clock_gates $round }
    if {$::eco_slew_drivers} { eco_drive_slew_nets $::build_dir/$label.electrical.rpt $round }
    if {$::eco_slew_split} { eco_split_slew_nets $round }
    # After any database edit the resizer stops on EST-0104 (inconsistent
    # parasitics state): run14's first round did so after the slew steps, and
    # trial est showed the same after the drivers step alone. Reading the
    # round's SPEF again, over a fresh placement estimate, puts the state back
    # as the extraction left it, and the new nets keep their estimate.
    if {$::eco_clock_balance || $::eco_slew_drivers || $::eco_slew_split} {
        eco_read_spef $::build_dir/$label.spef
    }
    # No slew or load margin here: with the routed stage's 20% the repair
    # found 742 misses instead of 360 and put in 627 buffers instead of 207,
    # 161 of them in the near port's register band at 95% cell density,
    # where the incremental route then stalled (run6)
    repair_design -max_utilization $::max_utilization
    # No buffer removal: removing a buffer makes the incremental global route
    # merge the routes of its two nets at the buffer's pin, and in run21 and
    # trial eco-split the setup repair stopped in its first pass on GRT-0703 (no route
    # segment ends at the pin position), the error of that merge, with the
    # buffer removal first in its move sequence
    eco_repair_timing -setup -setup_margin $::setup_margin -max_utilization $::max_utilization \
        -skip_buffer_removal
    # Reaching the buffer limit ends the hold repair with an error after the
    # buffers are in. The round goes on with them, and the next round sees
    # what is left.
    if {[catch {
        eco_repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_utilization \
            -max_buffer_percent $::eco_hold_buffer_percent
    } message]} {
        if {![string match *RSZ-0060* $message]} { error $message }
        puts "FLOW 15_eco round $round: hold repair stopped at $::eco_hold_buffer_percent% of the cells in buffers"
    }
    puts "FLOW 15_eco round $round repaired, placement estimates on the changed nets: [eco_summary [eco_figures]]"

    # new and resized cells only
    lassign [eco_changed_cells] added resized
    eco_legalise
    flow_connect_supplies

    # The changed nets lose their wires. The global router then runs only on
    # them, over the capacity that the other wires leave, and is allowed to
    # end with overflow: it had not ended after 25 minutes with 50 rounds of
    # maze routing, and the detailed router clears what 5 rounds leave.
    set changed_nets [eco_changed_nets]
    set destroyed [eco_destroy_wires $changed_nets]
    global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose \
        -congestion_report_file $::build_dir/15_eco.congestion.rpt
    set cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
    puts "FLOW 15_eco round $round: $added cells added, $resized resized, [llength $changed_nets] nets to route ($destroyed had wires)"
    eco_write_dict $::build_dir/15_eco.cells [dict create added $added resized $resized nets [llength $changed_nets] cells $cells]
    write_db $::build_dir/15_eco.groute.odb
}

# Second session of a round: detailed route of the nets without wires. A pin
# that lost its access point stops the router (DRT-1231), also on a net that
# was not touched. Every net then loses its wires (eco_destroy_all_wires) and
# the session ends with status 2, so that the round routes again in a fresh
# session, now the whole block on its guides. A stop on a database without
# wires fails the round.
proc eco_route_session {output} {
    read_db $::build_dir/15_eco.groute.odb
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer

    # A route of the whole block (after DRT-1231 took every wire) is the
    # detailed route stage's job and gets its passes: in run14 such a route
    # stood at 2 spacing violations against SRAM obstructions from its 14th
    # pass to its 20th, and the round was dropped.
    set iterations $::detailed_route_iterations
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            set iterations $::eco_route_iterations
            break
        }
    }
    puts "FLOW 15_eco: detailed route, at most $iterations passes"

    set log $::build_dir/15_eco.droute.log
    utl::teeFileBegin $log
    set failed [catch {
        detailed_route -droute_end_iter $iterations -output_drc $::build_dir/15_eco.drc.rpt -verbose 1
    } message]
    utl::teeFileEnd
    set block [ord::get_db_block]
    if {$failed} {
        set channel [open $log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $pins]} { flow_fail "detailed route stopped: $message" }
        set nets {}
        foreach {line pin} $pins {
            set term [$block findITerm $pin]
            if {$term eq "NULL"} { set term [$block findITerm [string map {\\ ""} $pin]] }
            if {$term eq "NULL" || [$term getNet] eq "NULL"} { flow_fail "DRT-1231 names $pin, which is on no net" }
            lappend nets [$term getNet]
        }
        set nets [lsort -unique $nets]
        set names [join [lmap net $nets {$net getName}] {, }]
        lassign [eco_destroy_all_wires] destroyed guided unguided
        if {$destroyed == 0} { flow_fail "DRT-1231 on [llength $nets] nets ($names) with no wire left in the block" }
        if {$unguided} { flow_fail "DRT-1231 on [llength $nets] nets ($names); $unguided routed nets have no guides to route them again" }
        write_db $::build_dir/15_eco.groute.odb
        puts "FLOW 15_eco: DRT-1231 on [llength $nets] nets ($names); the wires of all $destroyed routed nets destroyed, their guides kept for the next attempt"
        exit 2
    }

    # A round's route may leave the violations that its input already had
    # and no more. In run8 the detailed route stage ended with one M2
    # spacing violation against a blockage, the ECO's route ended with the
    # same one, and dropping the round for it kept -127.0 ps of setup where
    # the round's routed database had -10.9 ps (trial eco-accept).
    set violations [detailed_route_num_drvs]
    set allowed [eco_read_dict $::build_dir/15_eco.allowed_violations]
    puts "FLOW 15_eco: $violations routing violations (its input had $allowed)"
    if {$violations && $violations <= $allowed} {
        puts "FLOW-MISS 15_eco: the round's route keeps $violations routing violations, as many as its input had"
    }
    if {$violations > $allowed} {
        write_db $::build_dir/15_eco.failed.odb
        if {$violations - $allowed <= $::eco_retry_violations} {
            write_db $::build_dir/15_eco.groute.odb
            puts "FLOW 15_eco: $violations routing violations left, routed again on these wires in the next attempt"
            exit 3
        }
        flow_fail "detailed route left $violations violations (15_eco.failed.odb, 15_eco.drc.rpt)"
    }
    write_db $::build_dir/$output.odb
}

# Repair on the global route's estimate, before detailed routing. In run7
# hold at FF went from -10.0 ps after the tree's repair to -35.4 ps at global
# route and -36.4 ps on the routed wires, so the global route's estimate
# already shows what routing takes from hold, and the ECO then had 1,878 hold
# buffers to place and route, more than its routing budget allows. Here the
# buffers go in before the detailed router has routed anything.
# As in the ECO, the global route's parasitics are read back from a SPEF
# over placement estimates, so the resizer prices the nets that it changes
# by their placement estimate instead of calling the global router for each
# change (which had not ended a hold pass in an hour). New and resized cells
# are legalised alone and the changed nets routed incrementally.
proc groute_repair {stage} {
    # with several corners the estimator writes one file per corner,
    # named with the corner after the stem
    set spef $::build_dir/$stage.estimate.spef
    set files [lmap corner $::flow_corners { file join $::build_dir $stage.estimate_$corner.spef }]
    file delete {*}$files
    estimate_parasitics -global_routing -spef_file $spef
    foreach file $files {
        if {![file exists $file] || [file size $file] == 0} { flow_fail "the global route's estimate wrote no SPEF $file" }
    }

    eco_snapshot
    set cells_before [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental -congestion_iterations 30 -allow_congestion
    estimate_parasitics -placement
    foreach corner $::flow_corners file $files {
        read_spef -corner $corner $file
    }
    puts "FLOW $stage before repair: [eco_summary [eco_figures]]"

    repair_design -max_utilization $::max_utilization
    repair_timing -setup -setup_margin $::setup_margin -max_utilization $::max_utilization
    repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_utilization \
        -max_buffer_percent $::groute_hold_buffer_percent
    puts "FLOW $stage repaired, placement estimates on the changed nets: [eco_summary [eco_figures]]"

    lassign [eco_changed_cells] added resized
    eco_legalise
    flow_connect_supplies
    set changed_nets [eco_changed_nets]
    set log $::build_dir/$stage.repair_groute.log
    utl::teeFileBegin $log
    global_route -end_incremental -allow_congestion -congestion_iterations 30 -verbose \
        -congestion_report_file $::build_dir/$stage.repair_congestion.rpt
    utl::teeFileEnd
    set channel [open $log]
    set report [read $channel]
    close $channel
    set start [string last "Final congestion report" $report]
    set overflow [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} [string range $report $start end]]
    if {$start < 0 || ![llength $overflow]} { flow_fail "the repair's global route wrote no total overflow ($log)" }
    set overflow [lindex $overflow 1]
    puts "FLOW $stage repair: $added cells added, $resized resized, [llength $changed_nets] nets routed again, overflow $overflow"
    if {$overflow} { puts "FLOW-MISS $stage: $overflow overflows after the repair's global route, left to detailed routing" }

    # every signal net with pins on two or more cells or ports needs guides
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![llength [$net getGuides]]} {
            if {[incr unguided] <= 3} { puts "no route guides on [$net getName]" }
        }
    }
    if {$unguided} { flow_fail "$unguided nets without route guides after the repair's global route" }
    file delete {*}$files
}
