# Shared procedures of the clock tree, routing and final stages

source [file dirname [info script]]/flow.tcl

# With propagated clocks an input delay of 0 on the freed test inputs is
# timed against the clock latency of every SE pin and asks for a hold buffer
# on each. The tester holds them still around the capture edge, so the later
# stages keep only the scan input paths that they open.
rename flow_constraints flow_constraints_placed
proc flow_constraints {} {
    flow_constraints_placed
    foreach port $::flow_free_inputs {
        set_false_path -from [get_ports $port]
    }
}

set kit_rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Every later stage times both corners: SS for setup, FF for hold
set flow_corners {SS FF}

# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival), chosen when the SDC is read. Read before any
# parasitics were loaded, it chose on bare wires: in run12's final database
# that register came 14 ps after the mean at FF and 20 ps after it at SS on
# the extracted wires, so the flow's timer read input hold -6.4 ps where the
# sign-off read -14.3, and the DRS ready input's setup -22.8 where the
# sign-off read -0.4 (trial ref). Once a stage has its parasitics, the SDC is
# read again, and the parasitics again after it, since a load that the SDC
# sets after them is timed wrongly until they are read again.
proc flow_constraints_on_wires {reload} {
    array unset ::clock_arrival::chosen
    flow_constraints
    uplevel #0 $reload
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $name ,] clock
        puts "FLOW port budgets of $clock from [string range $name [string length $clock,] end]"
    }
}

proc flow_open_late {stage} {
    set ::clock_tree_built 1
    flow_open $stage $::flow_corners
}

proc flow_worst {path_delay corner} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return "none" }
    return [format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]]
}

# Setup at SS and hold at FF, worst paths to a report, one line each to the log
proc flow_report_corners {stage} {
    set report $::build_dir/$stage.timing.rpt
    report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    report_tns
    report_wns
    puts "FLOW $stage setup worst slack at SS: [flow_worst max SS] ps, hold at FF: [flow_worst min FF] ps, hold at SS: [flow_worst min SS] ps"
}

# Setup slack of every endpoint at SS, for the stage margin table
proc flow_write_endpoint_slacks {stage} {
    set channel [open $::build_dir/$stage.endpoints w]
    foreach path [find_timing_paths -path_delay max -corner SS -sort_by_slack -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
        puts $channel "[get_full_name [$path pin]] [format %.1f [expr {1e12 * [$path slack]}]]"
    }
    close $channel
}

proc flow_repair_timing {} {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -max_utilization $::max_utilization
    repair_timing -setup -setup_margin $::setup_margin -max_utilization $::max_utilization
    repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_utilization -max_buffer_percent 30
}

# Scan chains again, once the clock trees exist. Each chain keeps its flops,
# and its flops are regrouped by the clock net that drives them, in the order
# in which the chain first reached each net. Neighbours on one leaf see no
# skew, so shift paths need hold buffers only where a chain changes leaf.
proc flow_reorder_scan {chain_count} {
    set block [ord::get_db_block]
    set report [open $::build_dir/scan_chains.rpt w]
    puts $report "# chain clock flops first last leaves"
    for {set index 0} {$index < $chain_count} {incr index} {
        set in_buffer [$block findInst scan_in_buffer_$index]
        set out_buffer [$block findInst scan_out_buffer_$index]
        if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} { flow_fail "no scan port buffers for chain $index" }
        set first_net [[$in_buffer findITerm Y] getNet]

        # walk the chain back from its scan_out buffer; repair buffers on
        # the old shift wires go, and repair buffers the new ones again
        set order {}
        set net [[$out_buffer findITerm A] getNet]
        set stale {}
        while {1} {
            set driver "NULL"
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq $in_buffer} break
            # a buffer that also drives functional loads stays where it is
            if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
                if {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} { lappend stale $driver }
                set net [[$driver findITerm A] getNet]
                continue
            }
            if {$driver eq "NULL" || ![string match SDF* [[$driver getMaster] getName]]} {
                flow_fail "chain $index reaches [expr {$driver eq "NULL" ? "no driver" : [$driver getName]}] before its scan input"
            }
            set order [linsert $order 0 $driver]
            set net [[$driver findITerm SI] getNet]
        }

        foreach buffer $stale {
            set output [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }

        set groups {}
        foreach flop $order {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set previous $first_net
        foreach {leaf flops} $groups {
            foreach flop $flops {
                set si [$flop findITerm SI]
                $si disconnect
                odb::dbITerm_connect $si $previous
                set previous [[$flop findITerm QN] getNet]
            }
        }
        set output [$out_buffer findITerm A]
        $output disconnect
        odb::dbITerm_connect $output $previous

        set new_order [concat {*}[dict values $groups]]
        puts $report [list $index [flow_clock_root [[[lindex $order 0] findITerm CLK] getNet]] [llength $new_order] \
            [[lindex $new_order 0] getName] [[lindex $new_order end] getName] [dict size $groups]]
    }
    close $report
    puts "FLOW scan: $chain_count chains regrouped by clock leaf"
}

# Hold buffers by the endpoint that they delay: scan inputs, SRAM inputs,
# registers straight behind an input port, and the rest of the core
proc flow_report_hold_buffers {stage} {
    set counts [dict create shift 0 sram 0 port 0 core 0 unknown 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set class unknown
        set net [[$inst findITerm Y] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                set master [$load getMaster]
                if {[string match hold* [$load getName]]} { set next [[$load findITerm Y] getNet]; continue }
                if {[$master isBlock]} { set class sram; break }
                if {[[$term getMTerm] getName] eq "SI"} { set class shift; break }
                if {[$master isSequential]} {
                    set class [expr {[flow_input_port_behind [[$load findITerm D] getNet]] ? "port" : "core"}]
                    break
                }
                set class core
            }
            if {$class ne "unknown" || $next eq "NULL"} break
            set net $next
        }
        dict incr counts $class
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts "FLOW $stage hold buffers $total: [join [lmap {class count} $counts { expr {"$class $count"} }] {, }]"
}

# Whether a net comes from an input port through buffers and hold buffers alone
proc flow_input_port_behind {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return 1 }
        }
        set driver "NULL"
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
