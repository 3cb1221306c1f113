# Batfish-PME floorplan: outline, pins, macros and power grid
#
# The core is an L: a square of side S without its northeast quarter, which
# the management core complex takes. Coordinates below are in um from the
# core's lower left corner, and h = S/2 is the inner corner of the L.

set grid_x 0.432
set grid_y 2.16

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Outline of the frozen side, and the utilization that the netlist gives on it
proc block_outline {} {
    global die_margin core_utilization utilization_range core_side kit_site
    set block [ord::get_db_block]

    set cell_area [flow_report_cells]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}] }
    }

    # h = S/2 must fall on a row and on a site
    set side $core_side
    if {abs($side / 1.08 - round($side / 1.08)) > 1e-6} { flow_fail "core side $side um is not a multiple of 1.08 um" }
    set half [expr {$side / 2.0}]
    set m $die_margin
    set die [expr {$side + 2 * $m}]
    set inner [expr {$half + 2 * $m}]
    set utilization [expr {($cell_area + $macro_area) / (0.75 * $side * $side)}]
    puts [format "FLOW outline: S %.2f um, cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.1f%%" \
        $side $cell_area $macro_area [expr {0.75 * $side * $side}] [expr {100 * $utilization}]]
    lassign $utilization_range low high
    if {$utilization < $low || $utilization > $high} {
        flow_fail [format "utilization %.1f%% on the frozen outline is outside %.0f%% to %.0f%%" \
            [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
    }

    # the die is drawn as the L itself, so the notch's inner edges are die edges that can hold pins
    initialize_floorplan -site $kit_site \
        -die_area [list 0 0 $die 0 $die $inner $inner $inner $inner $die 0 $die] \
        -core_area [list $m $m [expr {$m + $side}] $m [expr {$m + $side}] [expr {$m + $half}] \
            [expr {$m + $half}] [expr {$m + $half}] [expr {$m + $half}] [expr {$m + $side}] $m [expr {$m + $side}]]
    source $::kit_tracks
}

# Core geometry back from the database, for the later stages
proc block_geometry {} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / $unit}]
    set y0 [expr {[$core yMin] / $unit}]
    set side [expr {([$core xMax] - [$core xMin]) / $unit}]
    return [list $x0 $y0 $side [expr {$side / 2.0}] $::die_margin]
}

# Pins by interface
# A tier port's pins in the order the data flows. The write channel's data
# comes out of the tier's queue SRAMs, so it goes first, next to the queue
# (the bottom of the east edge, behind the far queue; the west end of the
# near span, beside the near queue). The read channel's data goes into the
# core, so it goes last: on the east edge that puts it above the far queue,
# facing the macro-free corridor, where its 512 wires can run west on M2 to
# M6 instead of crossing the queue on M6 alone.
proc tier_port_order {tier} {
    set order {}
    foreach channel {w aw b ar r} {
        set order [concat $order [flow_ports ${tier}_${channel}*]]
    }
    set all [flow_ports ${tier}_*]
    if {[llength $order] != [llength $all] || [llength [lsort -unique $order]] != [llength $all]} {
        flow_fail "$tier port: [llength $all] ports, [llength [lsort -unique $order]] in the channel order"
    }
    return $order
}

proc block_pins {} {
    lassign [block_geometry] x0 y0 side half m
    set die [expr {$side + 2 * $m}]
    set inner [expr {$half + 2 * $m}]

    # host port on the west edge: inputs in the lower part, outputs above them
    set host_in [flow_ports host_* INPUT]
    set host_out [flow_ports host_* OUTPUT]
    set split [expr {$die * [llength $host_in] / double([llength $host_in] + [llength $host_out])}]
    flow_place_pins $host_in west 0 $m $split {M4 M6}
    flow_place_pins $host_out west 0 $split [expr {$die - $m}] {M4 M6}

    # Near tier on the south edge between the two queues. Pins under the near
    # queue had to leave sideways on M4 and M6 past its macros, which overflowed
    # global routing east of the queue.
    set near_west [expr {$m + $::port_column + [pairs_width [near_low_macros]] + 2 * $::macro_halo + 2.0}]
    set near_east [expr {$m + $side - $::port_column - [pairs_width [far_low_macros]] - 2 * $::macro_halo - 2.0}]
    flow_place_pins [tier_port_order near] south 0 $near_west $near_east {M3 M5 M7}

    # far tier on the east edge below the notch, on both horizontal layers
    flow_place_pins [tier_port_order far] east $die $m [expr {$inner - $m}] {M4 M6}

    # control port on the notch's west inner edge, from the inner corner up
    set ctl [flow_ports ctl_*]
    flow_place_pins $ctl east $inner [expr {$inner + $m}] [expr {$inner + $m + 0.25 * $side}] {M4 M6}

    # clocks, resets and test on the notch's south inner edge, next to the corner
    set test [concat clk rst_n reg_clk reg_rst_n test_mode scan_en [flow_ports scan_in*] [flow_ports scan_out*]]
    flow_place_pins $test north $inner [expr {$inner + $m}] [expr {$inner + $m + 0.15 * $side}] {M5 M7}
}

# Size of a macro's master in um
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Place one macro with its lower left corner at (x y) in core coordinates
proc block_place_macro {inst x y orientation} {
    lassign [block_geometry] x0 y0
    set x [snap [expr {$x0 + $x}] $::grid_x]
    set y [snap_down [expr {$y0 + $y}] $::grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Facing pairs from x to the east: MY then R0 around each pin channel, and pairs
# back to back with a small gap; an odd last macro faces east into open core
proc pair_pitch {macros} {
    return [snap [expr {[lindex [macro_size [lindex $macros 0]] 0] + 0.2}] $::grid_x]
}

proc pairs_width {macros} {
    set count [llength $macros]
    return [expr {$count * [pair_pitch $macros] + ($count / 2) * [snap $::pin_channel $::grid_x]}]
}

# The placer would fill the pin channels with logic, and global routing then
# overflows at their mouths, so each channel gets a soft placement blockage.
proc block_place_pairs {macros x y} {
    set pitch [pair_pitch $macros]
    set channel [snap $::pin_channel $::grid_x]
    set index 0
    foreach inst $macros {
        set orientation [expr {$index % 2 ? "R0" : "MY"}]
        block_place_macro $inst $x $y $orientation
        if {$index % 2 == 0 && $index + 1 < [llength $macros]} {
            lassign [macro_size $inst] width height
            block_soft_blockage [expr {$x + $width}] $y [expr {$x + $pitch + $channel}] [expr {$y + $height}]
        }
        set x [expr {$x + $pitch + ($index % 2 ? 0 : $channel)}]
        incr index
    }
}

proc block_soft_blockage {x_low y_low x_high y_high} {
    lassign [block_geometry] x0 y0
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list [expr {$x0 + $x_low}] [expr {$y0 + $y_low}] \
        [expr {$x0 + $x_high}] [expr {$y0 + $y_high}]] { expr {round($value * $unit)} }]]
    $blockage setSoft
}

# Queue macros of the low row: four data SRAMs and the address SRAM
proc near_low_macros {} {
    concat [lrange [flow_macros fakeregfile_128x64 u_near_queue.gen_data*] 0 3] [flow_macros fakeregfile_128x64 u_near_queue.u_addr_ram*]
}

proc far_low_macros {} {
    concat [lrange [flow_macros fakeregfile_128x64 u_far_queue.gen_data*] 0 3] [flow_macros fakeregfile_128x64 u_far_queue.u_addr_ram*]
}

proc block_macros {} {
    global port_column corridor_height grid_y
    lassign [block_geometry] x0 y0 side half m

    # far queue: two rows of facing pairs at the south end of the east edge, with
    # a column for the far port's registers between them and the pins
    set far_data [flow_macros fakeregfile_128x64 u_far_queue.gen_data*]
    set far_low [far_low_macros]
    set far_high [lrange $far_data 4 7]
    set height [lindex [macro_size [lindex $far_data 0]] 1]
    set row [snap [expr {$height + 0.5}] $grid_y]
    set x [expr {$side - $port_column - [pairs_width $far_low]}]
    block_place_pairs $far_low $x 0
    block_place_pairs $far_high $x $row

    # the band above the far queue stays free of macros for the east-west wires
    set corridor [expr {$half - $row - $height}]
    puts [format "FLOW corridor below the notch: %.1f um (planned %.1f)" $corridor $corridor_height]
    if {$corridor < 0.8 * $corridor_height} { flow_fail "the corridor is too narrow" }

    # near queue: the same block at the south edge, west of the inner corner
    set near_data [flow_macros fakeregfile_128x64 u_near_queue.gen_data*]
    set near_low [near_low_macros]
    block_place_pairs $near_low $port_column 0
    block_place_pairs [lrange $near_data 4 7] $port_column $row

    # mirror state just west of the inner corner, its top on the corner's row
    set mirror [concat [flow_macros fakeregfile_128x64 u_mirror.u_copied_ram*] \
        [flow_macros fakeregfile_128x64 u_mirror.u_written_ram*]]
    block_place_pairs $mirror [expr {$half - [pairs_width $mirror] - 2 * $::macro_halo}] \
        [expr {$half - [lindex [macro_size [lindex $mirror 0]] 1]}]

    # remap ways against the north edge of the northwest leg
    set remap [concat [flow_macros fakeram_256x64 u_remap.u_way0_ram*] [flow_macros fakeram_256x64 u_remap.u_way1_ram*]]
    set top [snap_down [expr {$side - [lindex [macro_size [lindex $remap 0]] 1]}] $grid_y]
    block_place_pairs $remap [expr {($half - [pairs_width $remap] + $port_column) / 2.0}] $top
}

# Rails on M1 and M2, straps on M5 to M7, and M8 and M9 for power only
# Grid variants, judged on a placed database by scripts/ir_map.tcl: "route1"
# (runs route-1 to run-3), "dense" (denser M8 and M9, M5 and M7 straps over
# the SRAMs; run4), "mesh" (dense without the SRAMs' M7 straps) and "sram_m7"
# (dense with route1's M5 straps over the SRAMs)
proc block_power_grid {{variant ""}} {
    if {$variant eq ""} { set variant $::power_grid }
    if {$variant ni {route1 dense mesh sram_m7}} { flow_fail "power grid $variant is not route1, dense, mesh or sram_m7" }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -power VDD -ground VSS

    define_pdn_grid -name core -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 1.0
    if {$variant eq "route1"} {
        add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
        add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 2.0
    } else {
        # M8 and M9 carry power only: every M9 strap is a block pin, so the top
        # feeds the block every 10.8 um; 1.0 um between VDD and VSS is the deck's
        # spacing for wires over 1 um wide
        add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
        add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Cut pitches for the deck's via spacing, which pdngen's defaults break
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    if {$variant eq "route1"} {
        add_pdn_connect -grid core -layers {M7 M8}
    } else {
        add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
    }
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # SRAM supplies are M4 stripes across the macro: M5 straps over every macro join them
    define_pdn_grid -name macros -macro -cells $::macro_masters -halo {1.0 1.0 1.0 1.0}
    if {$variant eq "route1"} {
        add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
        add_pdn_connect -grid macros -layers {M4 M5}
        add_pdn_connect -grid macros -layers {M5 M6}
    } else {
        # M5 straps of each net every 1.344 um join the M4 supply stripes to the
        # core's M6, and M7 straps every 5.4 um take the current from M6 up to
        # M8. The macros get no M6 of their own, because M6 is the only
        # horizontal routing layer over them.
        # sram_m7 keeps route1's M5 straps (a pair every 2.7 um): with the M7
        # straps, the denser M5 lowered the drop by 0.1 mV and took a fifth of
        # the grid's cost in global routing (trial grid-2)
        if {$variant eq "sram_m7"} {
            add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
        } else {
            add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.552 -pitch 1.344 -offset 0.3
        }
        if {$variant in {dense sram_m7}} {
            add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
        }
        add_pdn_connect -grid macros -layers {M4 M5}
        add_pdn_connect -grid macros -layers {M5 M6}
        if {$variant in {dense sram_m7}} {
            add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
            add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
        }
    }

    pdngen
}
