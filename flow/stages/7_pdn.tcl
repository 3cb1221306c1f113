# Power grid

source [file dirname [info script]]/../lib/flow.tcl
source $block_dir/floorplan.tcl

flow_open 6_tap
block_power_grid

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { flow_fail "$net: $message" }
    set shapes 0
    foreach port [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach pin [$port getBPins] { incr shapes [llength [$pin getBoxes]] }
    }
    puts "FLOW $net: $shapes pin shapes"
}
flow_connect_supplies
flow_save 7_pdn
