# Hand-off views of the final database, one step and corner per session

set database $::env(VIEWS_DB)
set views_dir [file normalize $::env(VIEWS_DIR)]
set step $::env(VIEWS_STEP)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "final"}]

# The flow's procedures keep their logs beside the views
set log_dir $views_dir/logs/${step}_$corner
file mkdir $log_dir
set ::env(BUILD_DIR) $log_dir
source [file dirname [info script]]/../flow/lib/route.tcl

if {$step ni {physical func shift}} { flow_fail "VIEWS_STEP is $step, not physical, func or shift" }
if {![info exists kit_libs($corner)]} { flow_fail "the kit has no corner $corner" }
if {$stage ni {final cts placed}} { flow_fail "VIEWS_STAGE is $stage, not final, cts or placed" }
if {![file exists $database]} { flow_fail "missing database $database" }

flow_read_views $corner
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} { flow_fail "$database holds [$block getName], not $design" }
set spef $views_dir/$design.spef

# Early views come with placement parasitics, from a database with its
# clock tree (cts) or without (placed, ideal clocks)
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
if {$stage eq "final" && !$routed} { flow_fail "$database has no routed signal nets" }
puts "VIEWS: $design, $step at $corner, $routed routed signal nets"

proc views_check_file {path} {
    if {![file exists $path] || [file size $path] == 0} { flow_fail "$path was not written" }
    puts "VIEWS: wrote $path ([file size $path] bytes)"
}

proc views_parasitics {} {
    if {$::stage ne "final"} {
        source $::kit_layer_rc
        estimate_parasitics -placement
        return
    }
    if {![file exists $::spef]} { flow_fail "missing $::spef: run the physical step first" }
    read_spef $::spef
}

proc views_sdc_count {path command} {
    set channel [open $path]
    set count [llength [regexp -all -inline -line "^$command\\M" [read $channel]]]
    close $channel
    return $count
}

if {$step eq "physical"} {
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # write_abstract_lef blocks each used layer over the die's bounding box, which
    # would close the notch of the L to the management core at the top. Those
    # obstructions are redrawn as the die outline.
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set count [$points size]
    set first [$points get 0]
    set last [$points get [expr {$count - 1}]]
    if {[$first getX] == [$last getX] && [$first getY] == [$last getY]} { incr count -1 }
    if {$count > 4} {
        set units [expr {double([$block getDbUnitsPerMicron])}]
        set bounds [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set outline {}
        for {set i 0} {$i < $count} {incr i} {
            set point [$points get $i]
            lappend outline [expr {[$point getX] / $units}] [expr {[$point getY] / $units}]
        }
        set channel [open $lef]
        set lines [split [read $channel] \n]
        close $channel
        set inside 0
        set replaced 0
        set result {}
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
            if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
            if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
                set box {}
                foreach value [list $x1 $y1 $x2 $y2] { lappend box [expr {round($value * $units)}] }
                if {$box eq $bounds} {
                    set line "${indent}POLYGON  $outline ;"
                    incr replaced
                }
            }
            lappend result $line
        }
        if {!$replaced} { flow_fail "$lef has no obstruction over the bounding box to redraw" }
        set channel [open $lef w]
        puts -nonewline $channel [join $result \n]
        close $channel
        puts "VIEWS: $replaced obstructions follow the outline ($count points)"
    }
    views_check_file $lef

    # abstract read back: a pin for every port, and no obstruction over the notch
    set probe {}
    foreach fraction_x {0.25 0.75} {
        foreach fraction_y {0.25 0.75} {
            set x [expr {round([$die xMin] + $fraction_x * [$die dx])}]
            set y [expr {round([$die yMin] + $fraction_y * [$die dy])}]
            if {$probe eq "" && ![flow_inside_die $x $y]} { set probe [list $x $y] }
        }
    }
    set script $log_dir/read_abstract.tcl
    set channel [open $script w]
    puts $channel [list read_lef $kit_tech_lef]
    puts $channel [list read_lef $lef]
    puts $channel "set master \[\[ord::get_db\] findMaster $design\]"
    puts $channel {puts "pins [llength [$master getMTerms]]"}
    puts $channel [list set probe $probe]
    puts $channel {
        set covered 0
        foreach box [$master getObstructions] {
            lassign $probe x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr covered }
        }
        puts "covered $covered"
    }
    close $channel
    if {[catch {exec openroad -no_init -no_splash -exit -threads 1 $script} output]} {
        flow_fail "openroad does not read $lef: $output"
    }
    set ports [llength [$block getBTerms]]
    if {![regexp "pins $ports\\M" $output]} { flow_fail "$lef has no pin for each of the $ports ports: $output" }
    if {![regexp {covered 0\M} $output]} { flow_fail "$lef obstructs the bounding box outside the outline: $output" }
    puts "VIEWS: $lef reads back with $ports pins[expr {$probe eq "" ? "" : ", the notch clear"}]"

    # netlists; taps, fillers and decaps have no signal pins
    set physical_only {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical_only} continue
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical_only [$master getName] }
    }
    puts "VIEWS: left out of the netlist: $physical_only"
    write_verilog -remove_cells $physical_only $views_dir/$design.v
    views_check_file $views_dir/$design.v

    # with supply pins and every cell, for LVS
    write_verilog -include_pwr_gnd $views_dir/$design.pg.v
    views_check_file $views_dir/$design.pg.v

    # Parasitics come last: extract_parasitics drops the router's patches
    if {$stage eq "final"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_rcx_rules
        write_spef $spef
    } else {
        source $kit_layer_rc
        estimate_parasitics -placement -spef_file $spef
    }
    views_check_file $spef
    set channel [open $spef]
    set nets [llength [regexp -all -inline -line {^\*D_NET } [read $channel]]]
    close $channel
    if {$stage eq "final" && $nets < $routed} { flow_fail "$spef has $nets nets for $routed routed signal nets" }
    puts "VIEWS: $nets nets in $spef"
}

if {$step eq "func"} {
    views_parasitics
    set ::clock_tree_built [expr {$stage ne "placed"}]

    # The timing model is made without the SDC's driving cells, because one on the
    # clock port would be counted into every arc. The SDC is read with
    # set_driving_cell held back, and its calls are replayed after the model.
    set driving_cells {}
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} { lappend ::driving_cells $args }
    set failed [catch {flow_read_sdc $flow_root/$sdc_func} message]
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    if {$failed} { flow_fail $message }
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

    write_sdc -no_timestamp $log_dir/model.sdc
    if {[views_sdc_count $log_dir/model.sdc set_driving_cell]} { flow_fail "driving cells are left in the model's SDC" }
    puts "VIEWS: [llength $driving_cells] set_driving_cell commands held back for the model"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    set library $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $library
    views_check_file $library

    # model read back in a fresh sta
    set script $log_dir/read_model.tcl
    set channel [open $script w]
    puts $channel [list read_liberty $library]
    puts $channel "puts \"cells \[llength \[get_lib_cells ${design}_$corner/*\]\]\""
    close $channel
    if {[catch {exec sta -no_init -no_splash -exit $script} output] || ![string match "*cells 1*" $output]} {
        flow_fail "sta does not read $library: $output"
    }

    # a pin for every port and arcs of each kind; constants and unused inputs have none
    set channel [open $library]
    set text [read $channel]
    close $channel
    set ports [llength [$block getBTerms]]
    set pins [regexp -all {\n\s*pin\("} $text]
    if {$pins != $ports} { flow_fail "$library has $pins pins for $ports ports" }
    set kinds {}
    foreach kind {setup_rising hold_rising rising_edge} {
        set count [regexp -all "timing_type : $kind;" $text]
        if {!$count} { flow_fail "$library has no $kind arcs" }
        lappend kinds "$count $kind"
    }
    set bare {}
    foreach group [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        if {![string match *timing()* $group]} { lappend bare [lindex [split $group \"] 0] }
    }
    set channel [open $log_dir/ports_without_arcs.txt w]
    puts $channel [join $bare \n]
    close $channel
    puts "VIEWS: $pins pins, arcs [join $kinds {, }]; [llength $bare] ports without arcs"

    foreach call $driving_cells { set_driving_cell {*}$call }
    set sdc $views_dir/${design}_func_$corner.sdc
    write_sdc -no_timestamp $sdc
    views_check_file $sdc
    if {[llength $driving_cells] && ![views_sdc_count $sdc set_driving_cell]} { flow_fail "$sdc lost the driving cells" }
}

if {$step eq "shift"} {
    views_parasitics
    set ::clock_tree_built [expr {$stage ne "placed"}]
    flow_read_sdc $flow_root/$sdc_shift
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    set sdc $views_dir/${design}_shift_$corner.sdc
    write_sdc -no_timestamp $sdc
    views_check_file $sdc
}
