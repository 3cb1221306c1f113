# The stage margin check must fail when the final database is timed with a late cell derate of 1.10, not the SDC's 1.05
set_timing_derate -late -cell_delay 1.10
