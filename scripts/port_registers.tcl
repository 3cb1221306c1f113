# Distance from each interface port to the register behind it
#
# [CHECK_DB=DATABASE] [CHECK_CASE=CASE] openroad -no_init -exit scripts/port_registers.tcl
#
# DATABASE defaults to the placed database. CASE is a Tcl file sourced after
# the database is read, to plant one fault or change a limit.

set interfaces {host near far ctl}

# A buffer or an inverter: one signal input, one output, no state
proc is_buffer {inst} {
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

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    return $nets
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# Registers and other loads of a net, through buffers and inverters
proc loads_behind {net} {
    set registers {}
    set others {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_register $inst]} {
            lappend registers $inst
        } elseif {[is_buffer $inst]} {
            foreach next [output_nets $inst] {
                lassign [loads_behind $next] more_registers more_others
                lappend registers {*}$more_registers
                lappend others {*}$more_others
            }
        } else {
            lappend others $inst
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} { lappend others [$term getName] }
    }
    return [list $registers $others]
}

# The register or tie cell that drives a net, through buffers and inverters;
# any other driver is returned as logic
proc driver_behind {net} {
    while {1} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none ""] }
        if {[is_register $driver]} { return [list register $driver] }
        if {![is_buffer $driver]} {
            if {![llength [input_nets $driver]]} { return [list constant $driver] }
            return [list logic $driver]
        }
        set net [lindex [input_nets $driver] 0]
    }
}

# Most logic gates on any path from a net to a register, forward or backward.
# Buffers and inverters are not counted. Results are kept by net, so the
# cones of wide buses and of the resets are walked once.
proc gate_depth {net direction} {
    set key "$direction,[$net getId]"
    if {[info exists ::depth($key)]} { return $::depth($key) }
    set ::depth($key) 0
    set depth 0
    if {$direction eq "forward"} {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_register $inst]} continue
            set step [expr {[is_buffer $inst] ? 0 : 1}]
            foreach next [output_nets $inst] {
                set depth [expr {max($depth, $step + [gate_depth $next forward])}]
            }
        }
    } else {
        set inst [driver_of $net]
        if {$inst ne "" && ![is_register $inst]} {
            set step [expr {[is_buffer $inst] ? 0 : 1}]
            foreach next [input_nets $inst] {
                set depth [expr {max($depth, $step + [gate_depth $next backward])}]
            }
        }
    }
    set ::depth($key) $depth
    return $depth
}

# The clock check reads only the procedures above
if {[info exists port_trace_only]} return

proc fail {message} {
    puts "PORT REGISTERS FAILED: $message"
    exit 1
}

# Flow set-up, with its logs kept apart from the flow's own
set root [file normalize [file dirname [info script]]/..]
foreach {name value} [list BLOCK batfish_pme KIT_SETUP $root/build/kit/asap7.tcl BUILD_DIR $root/build/batfish_pme] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set ::env(THREADS) [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
source $root/flow/lib/flow.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/10_dplace.odb"}]
set build_dir $root/build/checks
file mkdir $build_dir

if {![file exists $database]} { fail "no database $database" }
flow_read_views SS
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

if {![info exists port_register_distance_um]} { set port_register_distance_um 60 }
if {[info exists ::env(CHECK_CASE)]} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# each port against its register
set report_file $build_dir/port_registers.rpt
set report [open $report_file w]
puts $report [format "%-5s %-32s %-6s %-9s %5s %9s  %s" interface port dir kind gates um register]
set summary {}
set far_ports {}
set unplaced 0
foreach interface $interfaces {
    dict set summary $interface [dict create ports 0 registered 0 logic 0 constant 0 unused 0 over 0 worst 0.0 worst_port "" worst_register ""]
}
foreach term [$block getBTerms] {
    set name [$term getName]
    set interface [lindex [split $name _] 0]
    if {$interface ni $interfaces} continue
    dict with summary $interface { incr ports }
    set direction [$term getIoType]
    set net [$term getNet]

    set pin [lindex [$term getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        if {[incr unplaced] <= 3} { puts "$name has no placed pin" }
        continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]

    # kind: registered, logic, constant or unused
    set registers {}
    set gates 0
    if {$net eq "NULL"} {
        set kind [expr {$direction eq "INPUT" ? "unused" : "constant"}]
    } elseif {$direction eq "INPUT"} {
        lassign [loads_behind $net] registers others
        if {[llength $others]} {
            set kind logic
            set gates [gate_depth $net forward]
        } elseif {[llength $registers]} {
            set kind registered
        } else {
            set kind unused
        }
    } elseif {$direction eq "OUTPUT"} {
        lassign [driver_behind $net] kind driver
        switch $kind {
            register { set kind registered; set registers [list $driver] }
            logic { set gates [gate_depth $net backward] }
            port { set kind logic }
            none - constant { set kind constant }
        }
    } else {
        fail "$name is $direction, which the check does not trace"
    }
    dict with summary $interface { incr $kind }

    # farthest register straight behind the pin
    set distance ""
    set farthest ""
    foreach inst $registers {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { fail "[$inst getName] behind $name is not placed" }
        set cell [$inst getBBox]
        set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $unit}]
        set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $unit}]
        set length [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]
        if {$distance eq "" || $length > $distance} {
            set distance $length
            set farthest [$inst getName]
        }
    }
    if {$distance ne ""} {
        if {$distance > [dict get $summary $interface worst]} {
            dict set summary $interface worst $distance
            dict set summary $interface worst_port $name
            dict set summary $interface worst_register $farthest
        }
        if {$distance > $port_register_distance_um} {
            dict with summary $interface { incr over }
            lappend far_ports [list $name $distance $farthest]
        }
    }
    puts $report [format "%-5s %-32s %-6s %-9s %5s %9s  %s" $interface $name [string tolower [string range $direction 0 2]] \
        $kind [expr {$kind eq "logic" ? $gates : "-"}] [expr {$distance eq "" ? "-" : [format %.1f $distance]}] $farthest]
    if {$kind eq "logic"} { dict lappend logic_ports $interface [list $name $gates [llength $registers]] }
}
close $report
if {$unplaced} { fail "$unplaced interface ports have no placed pin" }

# figures by interface
puts [format "%-9s %6s %10s %6s %8s %6s %10s %6s  %s" interface ports registered logic constant unused "worst um" over "worst port"]
set total_over 0
foreach interface $interfaces {
    dict with summary $interface {
        if {!$ports} { fail "no port matches ${interface}_*" }
        if {!$registered} { fail "no ${interface}_* port is registered" }
        puts [format "%-9s %6d %10d %6d %8d %6d %10.1f %6d  %s -> %s" $interface $ports $registered $logic $constant $unused \
            $worst $over $worst_port $worst_register]
        incr total_over $over
    }
}

# Ports through logic, by bus, with the most gates on the way to a register
proc bus_ranges {ports} {
    set buses {}
    foreach port $ports {
        lassign $port name gates registered
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { set base $name; set bit "" }
        dict lappend buses [list $base $gates [expr {$registered > 0}]] $bit
    }
    set lines {}
    dict for {key bits} $buses {
        lassign $key base gates registered
        set bits [lsort -integer [lsearch -all -inline -not $bits ""]]
        set ranges {}
        set first ""
        foreach bit $bits {
            if {$first eq ""} {
                set first $bit
            } elseif {$bit != $last + 1} {
                lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
                set first $bit
            }
            set last $bit
        }
        if {$first ne ""} { lappend ranges [expr {$first == $last ? $first : "$first:$last"}] }
        set label [expr {[llength $ranges] ? "$base\[[join $ranges ,]\]" : $base}]
        set note [expr {$registered ? ", and straight to a register" : ""}]
        lappend lines [format "  %-48s %d %s%s" $label $gates [expr {$gates == 1 ? "gate" : "gates"}] $note]
    }
    return $lines
}

if {[info exists logic_ports]} {
    puts "ports through logic, not registered (most gates on the way):"
    dict for {interface ports} $logic_ports {
        foreach line [bus_ranges $ports] { puts $line }
    }
}

if {$total_over} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $far_ports] 0 9] {
        lassign $entry name distance register
        puts [format "  %-32s %7.1f um to %s" $name $distance $register]
    }
    fail [format "%d ports are registered more than %.1f um from their pin; all in %s" $total_over $port_register_distance_um $report_file]
}
puts [format "PORT REGISTERS PASSED: every registered port within %.1f um of its register; all in %s" $port_register_distance_um $report_file]
