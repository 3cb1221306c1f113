# Endpoint setup slack of one stage at SS, or the change between stages
#
# MARGIN_STAGE=NAME MARGIN_DB=DATABASE MARGIN_CLOCKS=ideal|propagated MARGIN_PARASITICS=placement|extract|SPEF
#     [MARGIN_CASE=CASE] openroad -no_init -exit scripts/stage_margins.tcl
# MARGIN_STAGES="NAME ..." [MARGIN_REPORT=REPORT] tclsh scripts/stage_margins.tcl
#
# The first form writes NAME.slack under build/checks/margins, the second
# compares the stages in order. scripts/stage_margins.sh runs both.

set root [file normalize [file dirname [info script]]/..]
set margin_dir $root/build/checks/margins
file mkdir $margin_dir

proc fail {message} {
    puts "STAGE MARGINS FAILED: $message"
    exit 1
}

proc percentile {sorted fraction} {
    set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

proc read_slacks {stage} {
    set file $::margin_dir/$stage.slack
    if {![file exists $file]} { fail "no slacks of $stage ($file)" }
    set channel [open $file]
    set slacks [dict create]
    foreach line [split [read $channel] \n] {
        if {[string index $line 0] eq "#"} { lappend ::sources $line }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[scan $line "%s %f" pin slack] != 2} { close $channel; fail "unparsed line in $file: $line" }
        dict set slacks $pin $slack
    }
    close $channel
    if {![dict size $slacks]} { fail "$file holds no endpoint" }
    return $slacks
}

# Compare the stages in order; the last pair is held to the routing rule
if {![info exists ::env(MARGIN_STAGE)]} {
    if {![info exists ::env(MARGIN_STAGES)] || [llength $::env(MARGIN_STAGES)] < 2} { fail "MARGIN_STAGES must name two stages or more" }
    set stages $::env(MARGIN_STAGES)
    set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/batfish_pme"}]
    set report_file [expr {[info exists ::env(MARGIN_REPORT)] ? $::env(MARGIN_REPORT) : "$build/stage_margins.rpt"}]

    set sources {}
    set lines {}
    lappend lines "# Setup slack change per endpoint at SS, in ps; a drop is the earlier slack less the later"
    lappend lines [format "%-16s %-22s %8s %8s %8s %8s" "stages" "endpoints" count "median" "p95" "worst"]
    set later [read_slacks [lindex $stages 0]]
    set misses {}
    set notes {}
    for {set i 1} {$i < [llength $stages]} {incr i} {
        set earlier $later
        set later [read_slacks [lindex $stages $i]]
        set pair "[lindex $stages [expr {$i - 1}]] > [lindex $stages $i]"

        # drops over all endpoints and over those near failing at the earlier stage
        set drops {}
        set near_drops {}
        set missing 0
        dict for {pin slack} $earlier {
            if {![dict exists $later $pin]} { incr missing; continue }
            set final [dict get $later $pin]
            set drop [expr {$slack - $final}]
            lappend drops $drop
            if {$slack < 100} { lappend near_drops $drop }
            if {$i == [llength $stages] - 1 && $slack >= 0 && $final < -20} { lappend misses [list $pin $slack $final] }
        }
        set added [expr {[dict size $later] - [llength $drops]}]
        if {![llength $drops]} { fail "$pair: no endpoint in common" }
        foreach {label values} [list "all" $drops "under 100 ps before" $near_drops] {
            set values [lsort -real $values]
            if {![llength $values]} {
                lappend lines [format "%-16s %-22s %8d %8s %8s %8s" $pair $label 0 - - -]
                continue
            }
            lappend lines [format "%-16s %-22s %8d %8.1f %8.1f %8.1f" $pair $label [llength $values] \
                [percentile $values 0.5] [percentile $values 0.95] [lindex $values end]]
        }
        if {$missing || $added} { lappend notes "$pair: $missing endpoints only before, $added only after" }
    }

    foreach note $notes { lappend lines "# $note" }
    lappend lines {*}$::sources

    # routing rule: met after the tree, and not missed by more than 20 ps after routing
    set pair "[lindex $stages end-1] > [lindex $stages end]"
    lappend lines "" "# $pair: [llength $misses] endpoints met before and miss by more than 20 ps after"
    foreach miss [lrange [lsort -real -index 2 $misses] 0 19] {
        lassign $miss pin slack final
        lappend lines [format "  %-60s %8.1f > %8.1f" $pin $slack $final]
    }

    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {[llength $misses]} { fail "[llength $misses] endpoints that met timing after [lindex $stages end-1] miss by more than 20 ps after [lindex $stages end]; table in $report_file" }
    puts "STAGE MARGINS PASSED: table in $report_file"
    exit 0
}

# Slack of one stage. Flow set-up, with its logs kept apart from the flow's own
foreach {name value} [list BLOCK batfish_pme KIT_SETUP $root/build/kit/asap7.tcl BUILD_DIR $root/build/batfish_pme FLOW_HOME /opt/orfs/flow] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set ::env(THREADS) [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
source $root/flow/lib/flow.tcl
set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
set clocks $::env(MARGIN_CLOCKS)
set parasitics $::env(MARGIN_PARASITICS)
set build_dir $margin_dir/$stage
file mkdir $build_dir

if {![file exists $database]} { fail "no database $database" }
if {$clocks ni {ideal propagated}} { fail "clocks must be ideal or propagated, not $clocks" }
flow_read_views SS
read_db $database

# constraints as the flow reads them at this stage
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
flow_constraints
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    extract {
        set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        if {![file exists $rules]} { fail "no extraction rules $rules" }
        set spef $build_dir/$stage.spef
        file delete $spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        if {![file exists $spef]} { fail "extraction wrote no SPEF, so $database is likely not routed" }
        read_spef $spef
    }
    default {
        if {![file exists $parasitics]} { fail "no SPEF $parasitics" }
        read_spef $parasitics
    }
}

# every net with a load annotated; an unrouted net extracts to nothing, and
# RCX only warns, so an unrouted database would otherwise time too fast
if {$parasitics ne "placement"} {
    set log $build_dir/annotation.rpt
    report_parasitic_annotation -report_unannotated > $log
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    if {![string match "Found * unannotated drivers." [lindex $lines 0]]} { fail "unparsed annotation report $log" }
    set bare {}
    foreach line $lines {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { fail "the annotation report names $name, which is not found" }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} { lappend bare $name; break }
        }
        $pins finish
    }
    if {[llength $bare]} { fail "[llength $bare] drivers of loaded nets have no parasitics ([lindex $bare 0] first); list in $log" }
}

if {[info exists ::env(MARGIN_CASE)]} {
    puts "case: $::env(MARGIN_CASE)"
    source $::env(MARGIN_CASE)
}

# Worst setup slack at every constrained endpoint. The timer finds arrivals
# only on demand, so a full search runs first.
sta::worst_slack_cmd max
set file $margin_dir/$stage.slack
set channel [open $file w]
set case [expr {[info exists ::env(MARGIN_CASE)] ? ", case $::env(MARGIN_CASE)" : ""}]
puts $channel "# $stage: $database, $clocks clocks, $parasitics parasitics$case; setup slack in ps"
set count 0
set worst ""
foreach pin [sta::endpoints] {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] end] max]
    if {$path eq "NULL"} continue
    set slack [expr {1e12 * [$path slack]}]
    if {abs($slack) > 1e9} continue
    puts $channel [format "%s %.2f" [get_full_name $pin] $slack]
    incr count
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $channel
if {!$count} { fail "$stage has no constrained endpoint" }
puts [format "MARGIN %s: %d endpoints, worst setup slack %.1f ps" $stage $count $worst]
