Run run21: both waiting-page mends, ECO stopped by the global router
===================================================================

Run21 is ``make final THREADS=12`` followed by ``make gds THREADS=12`` from a clean clone of
commit 5044689 with an empty build folder and 12 threads, started at 14:10. Its RTL and flow
are run20's (the commits between change the bench and documents only), and it was made to
replace run20's lost build. After scan the netlist has 98,411 cells and fills 54.4% of the
kept outline, as in run20.

Up to the tree's repair the run gave run20's figures to the tenth of a picosecond. From the
global route on it did not: the 13_groute stage read -9.5 ps of setup where run20's log read
-8.5 ps (hold -4.1 ps in both), and the detailed route -50.0 ps where run20's read -41.5 ps.
The two runs had the same content and thread count, so from the global route on the stages do
not repeat exactly on this block; the cause is not found.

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
     - 351 s
   * - 9 repair
     - +20.3
     - not timed
     - 112,357 cells
     - 77 s
   * - 10 dplace
     - +17.7
     - not timed
     - overflow estimate 158 (M4 64, M6 77)
     - 473 s
   * - 11 cts
     - -130.7
     - -109.4
     - 115,086 cells
     - 493 s
   * - 12 repair
     - +11.4
     - +1.1
     - 13,954 hold buffers: 1,565 shift, 1,474 SRAM, 1,672 port, 9,243 core; 129,185 cells
     - 703 s
   * - 13 groute
     - -9.5
     - -4.1
     - no overflow
     - 906 s
   * - 14 droute
     - -50.0 (191 endpoints, TNS -2,256.4), extracted
     - -6.4 (-1.7 at SS; 38 endpoints)
     - 0 violations by the router's count; 626 slew pins, 1 capacitance pin
     - 3,524 s, 23.5 GB
   * - 15 eco, round 1
     - not repaired
     -
     - the repair session stopped on GRT-0703; the stage ended on the detailed route's
       database
     - 1,161 s
   * - 16 final
     - -50.0
     - -6.4
     - as the detailed route
     - 493 s

The worst path at the detailed route runs from the ``near_wready`` input to the read enable of
the near queue's first data SRAM (``u_near_queue.gen_data[0].u_data_ram``), -50.0 ps; the next
four reach the same queue's SRAMs.

The ECO round
-------------

Round 1 found 386 nets over the slew limit on the extracted wires, made 286 buffers
``BUFx12f`` and 63 logic cells stronger, and split 151 nets by a ``BUFx6f`` halfway between
the driver and its sinks. Its design repair then put in 10 buffers, and the setup repair
stopped in its first pass::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The message names no net. The stage kept the detailed route's database, and the final stage
and GDS were made from it (``GDS check passed``).

A first guess, that the split step's unlegalised buffers on SRAMs were the cause, was tried
and was wrong (trial eco-split, in run22's record). The message is the global router's when it
finds no route segment ending at a pin where it joins two nets' routes, which the incremental
route does when the repair removes a buffer, and buffer removal is the first move of the
repair's sequence. Run22 runs the ECO again on this run's detailed route with the setup
repair's buffer removal off (commit 471f8d6).

Sign-off
--------

Not run on this build: run22 carries it on from its detailed route.
