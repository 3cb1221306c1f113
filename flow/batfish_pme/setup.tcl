# Batfish-PME block settings
#
# Settings are grouped by the first stage that reads them, under headings that
# make hashes group by group: an edit reruns the flow from that stage on.

# design
set design batfish_pme
set macro_masters {fakeram_256x64 fakeregfile_128x64}

# libraries
set vt_primary L
set vt_others {SL R}
set slvt_max_fraction 0.32

# constraints
set sdc_func constraints/batfish_pme_func.sdc
set sdc_shift constraints/batfish_pme_shift.sdc
set clock_period_ps 1176

# scan
set scan_enable_port scan_en
set scan_chains 16
set flow_free_inputs {scan_en test_mode}

# floorplan
# The core side is the one derived at RTL freeze from the frozen netlist at 52%, so the die
# stays at 243.0 um square, which is a limit. Later RTL changes are placed inside it and raise
# the utilization, so the floorplan stage fails only below 50% or above 56%.
set core_utilization 0.52
set utilization_range {0.50 0.56}
set core_side 238.68
set die_margin 2.16
set corridor_height 40.0
set macro_halo 2.16
set pin_channel 10.8
set power_grid sram_m7
set port_column 15.0

# routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# placement
set place_density 0.62
set timing_driven_place 1
set routability_driven_place 0
set port_register_pull 55.0
set port_register_band {15.0 45.0}
set gate_cluster_span 30.0
set gate_cluster_flops 30
set stall_source u_copy_reads.*
set stall_tree_pins 12
set stall_tree_span 30.0
set stall_tree_buffer BUFx4_ASAP7_75t_L
set select_tree_sources {u_near_port.skid_read_q* u_far_port.skid_read_q*}
set reset_tree_ports rst_n
set reset_direct_depth 4
set scan_tree_pins 24
set scan_tree_span 30.0

# repair
set setup_margin 20
set slew_margin 20
set cap_margin 20
set max_utilization 75

# clock tree
set clock_cluster_size 30
set clock_cluster_diameter 30
set clock_leaf_reach 30.0
set hold_margin 5

# routing
set global_route_adjustment 0.20
set global_route_options {-resistance_aware -critical_nets_percentage 10} ;# clock leaves off M2 and M3 (trial gr-res)
set detailed_route_iterations 64
set groute_repair 0 ;# repair on the global route's estimate (off: run9's detours)
set groute_hold_buffer_percent 10 ;# of the cells, for the repair on the global route's estimate
