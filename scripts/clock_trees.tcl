# Insertion delay and skew of the clock trees at one corner
#
# [CHECK_DB=DATABASE] [CHECK_SPEF=SPEF] [CHECK_CORNER=SS|FF] [CHECK_CASE=CASE] openroad -no_init -exit scripts/clock_trees.tcl
#
# DATABASE defaults to the clock tree database, timed with placement
# parasitics. The limits apply at SS; FF gives figures.

proc fail {message} {
    puts "CLOCK TREES FAILED: $message"
    exit 1
}

# Is a clock net behind at least one tree buffer, looking back through clock gates
proc buffered {net} {
    set key [$net getId]
    if {[info exists ::buffered($key)]} { return $::buffered($key) }
    set result 0
    set driver [driver_of $net]
    if {$driver ne ""} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set result [buffered [[$driver findITerm CLK] getNet]]
        } else {
            set result 1
        }
    }
    set ::buffered($key) $result
    return $result
}

# Clock arrival of the rising edge at a clock pin, early or late, in seconds
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} { return "" }
    if {![regexp {(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge mode]} {
        fail "unparsed arrival tag '[$path tag]' at [get_full_name $pin]"
    }
    if {$mode ne "prop"} { fail "$clock is ideal at [get_full_name $pin]" }
    if {$edge ne "^"} { fail "[get_full_name $pin] is clocked by the falling edge of $clock" }
    return [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
}

proc statistics {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return [dict create count 0] }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [dict create count $count min [lindex $values 0] max [lindex $values end] mean [expr {$sum / $count}] \
        skew [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Flow set-up, with its logs kept apart from the flow's own
set root [file normalize [file dirname [info script]]/..]
foreach {name value} [list BLOCK batfish_pme KIT_SETUP $root/build/kit/asap7.tcl BUILD_DIR $root/build/batfish_pme] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set ::env(THREADS) [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
source $root/flow/lib/flow.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_cts.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set build_dir $root/build/checks/clock_trees_$corner
file mkdir $build_dir
set port_trace_only 1
source $root/scripts/port_registers.tcl

if {![info exists clock_insertion_max_ps]} { set clock_insertion_max_ps 400 }
if {![info exists clock_skew_max_ps]} { set clock_skew_max_ps 80 }

if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
if {![file exists $database]} { fail "no database $database" }
flow_read_views $corner
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# constraints as after the tree, so that port delays follow its latency
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]

# a routed database is timed on its extracted wires, any other on the placement estimate
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file exists $::env(CHECK_SPEF)]} { fail "no parasitics $::env(CHECK_SPEF)" }
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

# registers straight behind the interface ports
set block [ord::get_db_block]
set port_registers {}
foreach term [$block getBTerms] {
    if {[lindex [split [$term getName] _] 0] ni $interfaces} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$term getIoType] eq "INPUT"} {
        lassign [loads_behind $net] registers others
        foreach inst $registers { dict set port_registers [$inst getName] 1 }
    } else {
        lassign [driver_behind $net] kind driver
        if {$kind eq "register"} { dict set port_registers [$driver getName] 1 }
    }
}
if {![dict size $port_registers]} { fail "no interface port has a register behind it" }

# Latency at every register and SRAM clock pin, midway between early and
# late arrival so that the OCV derates do not widen the figures. The timer
# finds arrivals only on demand, so a full search runs first.
sta::worst_slack_cmd max
set latency_file [open $build_dir/latency.rpt w]
puts $latency_file "# clock group latency_ps pin"
set figures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    if {![llength $sinks]} { fail "$name reaches no register" }
    set bare 0
    set unclocked 0
    set groups [dict create flops {} SRAMs {} "port registers" {}]
    foreach pin $sinks {
        set term [sta::sta_to_db_pin $pin]
        set inst [$term getInst]
        if {![buffered [$term getNet]]} { incr bare }
        set early [arrival $pin min]
        set late [arrival $pin max]
        if {$early eq "" || $late eq ""} { incr unclocked; continue }
        set latency [expr {1e12 * ($early + $late) / 2}]
        set group [expr {[[$inst getMaster] isBlock] ? "SRAMs" : "flops"}]
        dict lappend groups $group $latency
        if {[dict exists $port_registers [$inst getName]]} { dict lappend groups "port registers" $latency }
        puts $latency_file [format "%s %s %.1f %s" $name $group $latency [get_full_name $pin]]
    }
    if {$bare == [llength $sinks]} { fail "$name has no clock tree: none of its [llength $sinks] clock pins is behind a buffer" }
    if {$bare} { fail "$name: $bare of [llength $sinks] clock pins hang on the root net or a clock gate without a tree buffer" }
    if {$unclocked} { fail "$name: $unclocked clock pins have no arrival" }
    dict for {group values} $groups { dict set figures $name $group [statistics $values] }
}
close $latency_file

# figures
puts "clock trees at $corner, latency midway between early and late arrival (ps):"
puts [format "  %-8s %-15s %6s %8s %8s %8s %8s" clock pins count min mean max skew]
dict for {name groups} $figures {
    dict for {group figure} $groups {
        if {![dict get $figure count]} {
            puts [format "  %-8s %-15s %6d %8s %8s %8s %8s" $name $group 0 - - - -]
            continue
        }
        dict with figure {
            puts [format "  %-8s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $name $group $count $min $mean $max $skew]
        }
    }
}

# inter-clock balance: reg_clk registers exchange data with clk registers on the shared edge
set clocks [dict keys $figures]
if {[llength $clocks] != 2} { fail "[llength $clocks] clocks, expected clk and reg_clk" }
set balance [expr {[dict get $figures clk flops mean] - [dict get $figures reg_clk flops mean]}]
puts [format "  clk flops mean - reg_clk flops mean: %.1f ps" $balance]

# limits at SS only
if {$corner ne "SS"} {
    puts "CLOCK TREES at $corner: figures only, the limits apply at SS"
    exit 0
}
puts "limits at SS: insertion delay $clock_insertion_max_ps ps at flops and SRAMs, skew $clock_skew_max_ps ps at flops"
set misses 0
foreach name $clocks {
    set insertion [dict get $figures $name flops max]
    if {[dict get $figures $name SRAMs count]} { set insertion [expr {max($insertion, [dict get $figures $name SRAMs max])}] }
    if {$insertion > $clock_insertion_max_ps} {
        puts [format "  %s insertion delay %.1f ps, over %s ps" $name $insertion $clock_insertion_max_ps]
        incr misses
    }
    set skew [dict get $figures $name flops skew]
    if {$skew > $clock_skew_max_ps} {
        puts [format "  %s skew at flops %.1f ps, over %s ps" $name $skew $clock_skew_max_ps]
        incr misses
    }
}
if {$misses} { fail "$misses clock tree limits missed at SS" }
puts "CLOCK TREES PASSED: insertion delay within $clock_insertion_max_ps ps and flop skew within $clock_skew_max_ps ps on both trees at SS"
