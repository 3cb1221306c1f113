# Setup slack lost per endpoint from the repaired tree to each later stage, at SS
#
# [MARGIN_FINAL=STAGE] [MARGIN_FINAL_FILE=FILE] [MARGIN_REPORT=REPORT] tclsh scripts/stage_margins.tcl
# MARGIN_STAGE=STAGE MARGIN_DB=DATABASE MARGIN_PARASITICS=extract|SPEF [MARGIN_CASE=CASE]
#     openroad -no_init -exit scripts/stage_margins.tcl
#
# The first form compares the endpoint files in the build folder, the second
# times one database again and writes STAGE.endpoints into MARGIN_DIR (default
# build/checks/margins).
# scripts/stage_margins.sh runs both.

set root [file normalize [file dirname [info script]]/..]
set margin_dir [file normalize [expr {[info exists ::env(MARGIN_DIR)] ? $::env(MARGIN_DIR) : "$root/build/checks/margins"}]]
file mkdir $margin_dir

proc fail {message} {
    puts "STAGE MARGINS FAILED: $message"
    exit 1
}

proc percentile {sorted fraction} {
    set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

# One line per endpoint, pin and slack in ps. An endpoint that two clocks
# capture can appear twice, and its worst slack counts.
proc read_slacks {file} {
    set channel [open $file]
    set slacks [dict create]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[scan $line "%s %f %s" pin slack extra] != 2} { close $channel; fail "unparsed line in $file: $line" }
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
    }
    close $channel
    if {![dict size $slacks]} { fail "$file holds no endpoint" }
    return $slacks
}

# Compare each later stage with the repaired tree; the final stage is judged
if {![info exists ::env(MARGIN_STAGE)]} {
    set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/batfish_pme"}]
    set final [expr {[info exists ::env(MARGIN_FINAL)] ? $::env(MARGIN_FINAL) : "16_final"}]
    set final_file [expr {[info exists ::env(MARGIN_FINAL_FILE)] ? $::env(MARGIN_FINAL_FILE) : "$build/$final.endpoints"}]
    set report_file [expr {[info exists ::env(MARGIN_REPORT)] ? $::env(MARGIN_REPORT) : "$build/stage_margins.rpt"}]
    set base 12_repair
    file delete $report_file

    # the repair margin as the block sets it
    set setup_file $root/flow/batfish_pme/setup.tcl
    set margin "unknown"
    if {[file readable $setup_file]} {
        set channel [open $setup_file]
        regexp -line {^set setup_margin (\S+)} [read $channel] -> margin
        close $channel
    }

    if {![file exists $build/$base.endpoints]} { fail "no $base.endpoints in $build" }
    set before [read_slacks $build/$base.endpoints]

    set stages {}
    foreach {stage label} {13_groute "global route, global-route parasitics" 14_droute "detailed route before the ECO, extracted"
            15_eco "after the ECO, extracted"} {
        if {$stage ne $final} { lappend stages $stage $label $build/$stage.endpoints }
    }
    lappend stages $final "final database, extracted" $final_file

    set lines {}
    lappend lines "# Setup slack lost per endpoint from $base (tree built and repaired) at SS, in ps; a loss is the slack at $base less the later one"
    lappend lines "# The repair after the tree keeps a setup margin of $margin ps (setup_margin)"
    lappend lines "# loss>20: endpoints that lose more than 20 ps; miss>20: endpoints with slack of 0 or more at $base and below -20 ps"
    lappend lines "# Judged at $final: no miss>20"
    lappend lines [format "%-10s %-42s %9s %9s %9s %8s %8s %8s" stage parasitics endpoints loss>20 miss>20 median p95 worst]
    set notes {}
    set later_slacks [dict create]
    foreach {stage label file} $stages {
        if {![file exists $file]} {
            if {$stage eq $final} { fail "no endpoint file of the final stage ($file)" }
            lappend lines [format "%-10s %-42s not measured, no %s" $stage $label [file tail $file]]
            continue
        }
        set after [read_slacks $file]
        dict set later_slacks $stage $after
        set losses {}
        set over 0
        set misses {}
        set missing 0
        dict for {pin slack} $before {
            if {![dict exists $after $pin]} { incr missing; continue }
            set later [dict get $after $pin]
            set loss [expr {$slack - $later}]
            lappend losses $loss
            if {$loss > 20} { incr over }
            if {$slack >= 0 && $later < -20} { lappend misses [list $pin $slack $later] }
        }
        if {![llength $losses]} { fail "$base and $stage have no endpoint in common" }
        set losses [lsort -real $losses]
        lappend lines [format "%-10s %-42s %9d %9d %9d %8.1f %8.1f %8.1f" $stage $label [llength $losses] $over [llength $misses] \
            [percentile $losses 0.5] [percentile $losses 0.95] [lindex $losses end]]
        set added [expr {[dict size $after] - [llength $losses]}]
        if {$missing || $added} { lappend notes "# $stage: $missing endpoints only at $base, $added only at $stage" }
        if {$file ne "$build/$stage.endpoints"} { lappend notes "# $stage: slacks from $file" }
        if {$stage eq $final} { set final_misses $misses }
    }
    lappend lines {*}$notes

    # the misses, with the slack before the ECO beside the final one
    set pre_eco [expr {[dict exists $later_slacks 14_droute] ? [dict get $later_slacks 14_droute] : {}}]
    lappend lines "" "# [llength $final_misses] endpoints met at $base and miss by more than 20 ps at $final (worst 20)"
    lappend lines [format "# %-68s %9s %9s %9s" endpoint $base 14_droute $final]
    foreach miss [lrange [lsort -real -index 2 $final_misses] 0 19] {
        lassign $miss pin slack later
        set droute [expr {[dict exists $pre_eco $pin] ? [format %.1f [dict get $pre_eco $pin]] : "-"}]
        lappend lines [format "  %-68s %9.1f %9s %9.1f" $pin $slack $droute $later]
    }

    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {[llength $final_misses]} { fail "[llength $final_misses] endpoints that met timing at $base miss by more than 20 ps at $final; table in $report_file" }
    puts "STAGE MARGINS PASSED: table in $report_file"
    exit 0
}

# One database timed again as the final stage times it (both corners, since
# the SDC's port budgets take the mean clock arrival over them), with its own
# log folder
set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
set parasitics $::env(MARGIN_PARASITICS)
set build_dir $margin_dir/$stage
file mkdir $build_dir
foreach {name value} [list BLOCK batfish_pme KIT_SETUP $root/build/kit/asap7.tcl FLOW_HOME /opt/orfs/flow] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set ::env(BUILD_DIR) $build_dir
set ::env(THREADS) [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 2}]
source $root/flow/lib/route.tcl

if {![file exists $database]} { fail "no database $database" }
set ::clock_tree_built 1
flow_read_views $flow_corners
read_db $database
flow_constraints

if {$parasitics eq "extract"} {
    set spef $build_dir/$stage.spef
    file delete $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $spef
    if {![file exists $spef]} { fail "extraction wrote no SPEF, so $database is likely not routed" }
    set parasitics $spef
} elseif {![file exists $parasitics]} {
    fail "no SPEF $parasitics"
}
foreach corner $flow_corners {
    read_spef -corner $corner $parasitics
}
# port budgets from the register nearest the mean on these wires, as at sign-off
flow_constraints_on_wires {
    foreach corner $flow_corners { read_spef -corner $corner $parasitics }
}

# every net with a load annotated; an unrouted net extracts to nothing, and
# RCX only warns, so an unrouted database would otherwise time too fast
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

if {[info exists ::env(MARGIN_CASE)]} {
    puts "MARGIN case: $::env(MARGIN_CASE)"
    source $::env(MARGIN_CASE)
}

# the flow's own endpoint file, written into the margin folder
set ::build_dir $margin_dir
flow_write_endpoint_slacks $stage
set slacks [read_slacks $margin_dir/$stage.endpoints]
set worst [tcl::mathfunc::min {*}[dict values $slacks]]
puts [format "MARGIN %s: %d endpoints, worst setup slack %.1f ps, from %s" $stage [dict size $slacks] $worst $database]
