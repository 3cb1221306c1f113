# The stage margin check must fail when the routed session times every cell 10% slower
set_timing_derate -late -cell_delay 1.10
