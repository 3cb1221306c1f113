Run run4: make signoff with the new power grid and the ECO stage
================================================================

Run4 is ``make signoff`` from a clean clone of commit a4cc32a with an empty build folder, 11
threads, started at 09:53. It is the first run with the redesigned power grid (M8 and M9 at
10.8 um, M5 and M7 straps over the SRAMs) and with global routing that leaves overflow to
the detailed router. Before the run reached its ECO stage, its checkout was moved forward to
a374b5d, which limits the ECO to one round and two routing attempts; between a4cc32a and
a374b5d only that setting, documents and scripts outside ``make signoff`` changed, so every
stage's inputs are those of a clean run of a374b5d.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
     - Time
   * - 8 gplace
     - 101,448
     - -78.3 (ideal clocks)
     - not timed
     - 1,454 port registers pulled to 45 um, 160 gates split into 482 copies
     - 588 s
   * - 9 repair
     - 103,702
     - +20.8
     - not timed
     -
     - 161 s
   * - 10 dplace
     - 103,702
     - +19.6
     - not timed
     - congestion estimate 1,025 overflows (M6 688, M4 271), route-2 had 316
     - 948 s
   * - 11 cts
     - 106,093
     - -133.5
     - -106.6
     - ungated flops at 357.1 ps after balancing, 141 gate delay buffers
     - 573 s
   * - 12 repair
     - 122,178
     - +10.4
     - -1.8
     - 15,934 hold buffers: 1,223 on scan inputs, 1,729 at SRAM inputs, 2,672 behind
       input ports, 10,310 in the core
     - 675 s
   * - 13 groute
     - 122,178
     - -361.6
     - -222.3
     - 275 overflows after 30 rounds (M6 129, M5 54, M7 33, M3 25, M4 24, M2 10)
     - 4,823 s
   * - 14 droute
     - 122,178
     -
     -
     - 65,650, 15,566 and 13,271 violations after its first three passes, 23.5 GB
     - 110 minutes to the end of the third pass; still running at hand-in

What the run shows
------------------

The new grid costs global routing. Route-2, on route-1's grid, came out of global routing
with no overflow in 24 minutes; run4 needed 80 minutes and left 275 overflows, spread thin
(at most 2 in any cell), nearly half of them on M6. The congestion estimate after detailed
placement had already risen from 316 to 1,025, with most of it over the far queue's SRAMs
at x = 160 to 200 um, where the new M5 and M7 straps stand. The detailed router's first
pass left 65,650 violations after 35 minutes (route-2's whole route took 61 minutes), the
second 15,566 and the third 13,271, each after about half an hour, so the route did not end
within the session.

Global-route timing is worse than route-2's: -361.6 ps of setup against -278.5 ps, and
-222.3 ps of hold at FF against -107.4 ps. The repair after the tree put in 15,934 hold
buffers (route-2: 11,781), because the tree came out with hold at -106.6 ps at FF (route-2:
-89.9 ps). Trial tree-c1 traced the late clock tail of this kind of tree to detoured
gate-tree nets at the far corner; the hold and setup paths of this run were not traced.

The placed picture (``doc/layout_placed.png``, from this run) shows where the straight pull
of the port registers stacks them: a line of full rows 45 um inside the host pins, a block
of full rows 45 um north of the near pins, and a column in the far queue's east channel.

Not run
-------

The detailed route had not ended at hand-in, so the ECO stage, the final stage, the GDS, the
hand-off views, the signoff command and the own checks did not run on this run, and the IR
drop of the new grid has no sign-off figure yet. The grid's figures are the flow's own
estimate on run3's placement (run3's record).
