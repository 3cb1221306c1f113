# Timing ECO on the routed database: repair on extracted wires, legalise,
# route the changed nets again, and repeat while a round gains. Each round
# runs as sessions of its own (see eco.tcl), this one only drives them.
# A round that can't be routed clean is dropped: the stage then ends on the
# database that the round started from, and says so in the log.

source [file dirname [info script]]/../lib/route.tcl
source $block_dir/eco.tcl

file delete $build_dir/15_eco.odb $build_dir/15_eco.failed.odb
# routing violations that the detailed route stage left, which a round's route may keep
if {![file exists $build_dir/14_droute.violations]} { flow_fail "14_droute.violations is missing" }
file copy -force $build_dir/14_droute.violations $build_dir/15_eco.allowed_violations
set input 14_droute
set label 14_droute
set round_line ""
set forced ""
set stage_minutes 0.0
for {set round 1} {1} {incr round} {
    lassign [eco_session round$round [list eco_repair_session $input $label $round $forced]] status seconds peak
    if {$status} {
        if {$forced ne ""} { flow_fail "round $round stopped in its repair session (15_eco.round$round.log)" }
        set forced "round $round stopped in its repair session (15_eco.round$round.log)"
        puts "FLOW-MISS 15_eco: $forced; the stage ends on $input"
        set round_line $forced
        continue
    }
    set minutes [expr {$seconds / 60.0}]

    # figures of the database that the session started from
    set figures [eco_read_dict $build_dir/$label.figures]
    if {$round == 1} {
        puts "FLOW 15_eco round 0: [eco_summary $figures]"
    } else {
        puts "FLOW 15_eco round [expr {$round - 1}]: [eco_summary $figures], $round_line"
    }
    set decision [eco_read_dict $build_dir/15_eco.decision]
    if {$decision ne "repair"} {
        puts "FLOW 15_eco: $decision, no further round"
        break
    }

    # detailed route, in a fresh session for each attempt
    # within the round's routing budget (eco_route_minutes)
    set cells [eco_read_dict $build_dir/15_eco.cells]
    set route_left [expr {$eco_route_minutes * 60}]
    for {set attempt 1} {1} {incr attempt} {
        lassign [eco_session route$round.$attempt [list eco_route_session 15_eco.round$round] $eco_route_environment $route_left] \
            status route_seconds route_peak
        set minutes [expr {$minutes + $route_seconds / 60.0}]
        set route_left [expr {$route_left - $route_seconds}]
        set peak [expr {max($peak, $route_peak)}]
        if {$status == 0} break
        if {$status == 124} {
            set forced "round $round: routing attempt $attempt stopped at the budget of $eco_route_minutes minutes (15_eco.route$round.$attempt.log)"
            break
        }
        # 2: DRT-1231, every wire destroyed; 3: a few violations left on the wires
        if {$status ni {2 3}} {
            set forced "round $round stopped in detailed route (15_eco.route$round.$attempt.log)"
            break
        }
        set reason [expr {$status == 2 ? "DRT-1231" : "routing violations"}]
        if {$attempt == $eco_route_attempts} {
            set forced "round $round: $reason still after $attempt routing attempts"
            break
        }
        if {$route_left < 600} {
            set forced "round $round: $reason after attempt $attempt with [expr {$route_left / 60}] minutes of the routing budget left"
            break
        }
    }
    file delete $build_dir/15_eco.groute.odb
    if {$forced ne ""} {
        # the next pass of the loop only reports the round's starting database and saves it
        puts "FLOW-MISS 15_eco: $forced; the round is dropped and the stage ends on $input"
        set round_line $forced
        continue
    }
    set round_line [format "cells +%d (%d resized), %d nets routed, no routing violation beyond its input's, %d routing attempts, %.0f min, peak %.1f GB" \
        [dict get $cells added] [dict get $cells resized] [dict get $cells nets] $attempt $minutes $peak]
    set input 15_eco.round$round
    set label 15_eco.round$round
    set stage_minutes [expr {$stage_minutes + $minutes}]
    if {$round < $eco_max_rounds && $stage_minutes >= $eco_stage_minutes} {
        # the next pass of the loop only reports this round's database and saves it
        set forced [format "the rounds so far took %.0f minutes, eco_stage_minutes is %d" $stage_minutes $eco_stage_minutes]
        puts "FLOW 15_eco: $forced, so no further round"
    }
}

if {![file exists $build_dir/15_eco.odb] || [file size $build_dir/15_eco.odb] == 0} {
    flow_fail "15_eco.odb was not written"
}
