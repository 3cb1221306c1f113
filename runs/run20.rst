Run run20: both waiting-page mends, lost with its machine
========================================================

Run20 is ``make final THREADS=12`` followed by ``make gds THREADS=12`` from a clean clone of
commit 473c80b with an empty build folder and 12 threads. Its RTL holds both mends of a page
that waits for the copier: a page that fails while it waits (5f5e617) and a page that the host
writes in whole while it waits (196def3). The second mend keeps a 64-bit written-line mask for
each of the 16 FIFO entries, for the next page and for the current page, 1,152 flops and 16
clock gates in all. After scan the netlist has 98,411 cells and 16,223.5 um2 of cell area, which
fills 54.4% of the outline of the RTL freeze (238.68 um core side)::

    FLOW outline: S 238.68 um, cells 16223.5 um2, macros 7022.4 um2, L core 42726.1 um2, utilization 54.4%

That is over the two points around 52% that the floorplan stage allowed before, so commit
473c80b sets the allowed range to 50% to 56% (``utilization_range``); the outline is held by the
die-area limit.

The machine that ran it was replaced while the final stage ran, and the build folder and its
logs went with it. The figures below were copied from the run's log while it ran; no report of the run is
left to read them again.
Run21 repeats the run with the same commit content and thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
     - Time
   * - 8 gplace
     - -165.0
     - not timed
     -
     - 332 s
   * - 9 repair
     - +20.3
     - not timed
     - 112,357 cells
     - 73 s
   * - 10 dplace
     - +17.7
     - not timed
     - overflow estimate 158 (run19 104)
     - 329 s
   * - 11 cts
     - -130.7
     - -109.4
     -
     - 428 s
   * - 12 repair
     - +11.4
     - +1.1
     - 13,954 hold buffers: 1,565 shift, 1,474 SRAM, 1,672 port, 9,243 core; 129,185 cells
     - 690 s
   * - 13 groute
     - -8.5
     - -4.1
     - no overflow
     - 724 s
   * - 14 droute
     - -41.5 (138 endpoints, TNS -1,471.5), extracted
     - -3.1
     - 0 violations by the router's count; 776 slew pins, 1 capacitance pin; worst slew
       818 ps at ``u_pipeline.s3_data_q[433]``'s D pin
     - 2,941 s, 25.1 GB
   * - 15 eco, round 1
     - -15.7 (8 endpoints, TNS -48.9)
     - -1.1
     - 406 cells added, 408 resized, 1,502 nets; attempt 1 stopped on DRT-1231, attempt 2
       (the whole block) clean in its 8th pass; 12 slew pins
     - 56 min
   * - 15 eco, round 2
     - -14.1 (7 endpoints, TNS -45.6)
     - +3.0 (+9.5 at SS)
     - 67 cells added; attempt 1 stopped on DRT-1231, attempt 2 (the whole block) clean;
       3 slew pins, no capacitance pin
     - 59 min

The worst path at the detailed route ended at the DRS data output port
(``host_drs_ready`` to ``host_drs_data[484]``), the port path that also set run17's worst
setup figure.

The ECO rounds
--------------

Both rounds stopped their first routing attempt on the same pin::

    [ERROR DRT-1231] Pin u_copier.fifo_page\[22\]$_DFF_P_/SE does not have access point

the scan enable pin of a copier FIFO flop on the scan enable tree's net
``scan_tree_1_1543_net``, an ``SDFHx1`` cell at (115.56, 128.52) um, mirrored in Y. The cell,
its placement and its neighbours are the same in the detailed route's database and in round
1's global route database, so the stop does not come from a cell that the round placed. Each
round then routed the whole block again on its guides, which took most of its hour. After two
rounds (7,170 s) the stage ended because the rounds had taken more than ``eco_stage_minutes``
(100), at -14.1 ps of setup at SS on the flow's extraction.

Sign-off
--------

Not run: the build was lost before the final stage ended.
