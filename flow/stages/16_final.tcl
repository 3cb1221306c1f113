# Fill, the final database and netlist, then timing on extracted wires

source [file dirname [info script]]/../lib/route.tcl

flow_open_late 15_eco

# every threshold voltage in a row needs fillers of its own implant
set fillers {}
foreach filler $kit_fillers {
    foreach flavor {L SL R} {
        set name [regsub {_[A-Z]+$} $filler _$flavor]
        if {[[ord::get_db] findMaster $name] ne "NULL" && $name ni $fillers} { lappend fillers $name }
    }
}
filler_placement $fillers
check_placement -verbose
flow_connect_supplies
flow_check_macros

# Extraction rewrites the wires and drops the router's patches, so the
# database, DEF and netlist are written first.
write_verilog $build_dir/16_final.v
write_def $build_dir/16_final.def
flow_save 16_final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/16_final.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/16_final.spef
}
flow_constraints_on_wires {
    foreach corner $flow_corners { read_spef -corner $corner $build_dir/16_final.spef }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/16_final.electrical.rpt
flow_report_cells
flow_report_corners 16_final
flow_write_endpoint_slacks 16_final
