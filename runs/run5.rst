Run run5: make signoff with the tier pins in data-flow order and the sram_m7 grid
=================================================================================

Run5 is ``make signoff`` from a clean clone of commit 54b1fe9 with an empty build folder, 11
threads, started at 15:11. Against run4 it changes two things: each tier's pins are in
data-flow order (the far read data above the far queue, facing the corridor), and the power
grid keeps the SRAMs' M7 straps with route-1's M5 straps (``sram_m7``). It is also the first
routed run with the copier stall's enable trees (commit d431d9e) and the first to reach the
ECO stage.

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
     - 101,883
     - -181.3 (ideal clocks)
     - not timed
     - 1,044 port registers pulled to 45 um (run4: 1,454), 12 stall enable nets with 61
       tree buffers
     - 662 s
   * - 9 repair
     - 103,413
     - +24.7
     - not timed
     -
     - 201 s
   * - 10 dplace
     - 103,413
     - +23.3
     - not timed
     - congestion estimate 97 overflows (M4 43, M6 44), run4 had 1,025
     - 816 s
   * - 11 cts
     - 105,890
     - -131.4
     - -86.8
     - ungated flops at 338.9 ps, 232 gate delay buffers
     - 762 s
   * - 12 repair
     - 118,311
     - +4.6
     - -19.7
     - 12,259 hold buffers: 1,288 on scan inputs, 1,215 at SRAM inputs, 1,611 behind input
       ports, 8,145 in the core (run4: 15,934)
     - 700 s
   * - 13 groute
     - 118,311
     - -104.7 (313 endpoints, -5.9 ns in all)
     - -58.9
     - no overflow (run4: 275 after 30 rounds)
     - 1,135 s
   * - 14 droute
     - 118,311
     - -202.5 (667 endpoints, -39.5 ns in all), extracted
     - -79.1 (634 endpoints at FF and SS together)
     - 0 violations after 13 passes (50,734, 9,877, 8,033 and 844 after the first four); 1,241 slew and 3
       capacitance misses on the extracted wires
     - 6,030 s, 23.3 GB
   * - 15 eco
     - 118,311
     - -202.5 (the round was dropped)
     - -79.1
     - round 1 repaired 1,680 cells in and 29 resized (estimate on the changed nets: +21.9
       setup, +5.0 hold), its detailed route stopped, so the stage ended on 14_droute
     - 4,084 s
   * - 16 final
     - 118,311
     - -202.5
     - -79.1
     - fill, GDS and hand-off views for SS, TT and FF
     - 402 s, GDS 97 s

What the run shows
------------------

The data-flow pin order took the congestion away from the far queue. The estimate after
detailed placement fell from 1,025 overflows (run4) to 97, and the rest sits on the east side
of the near queue (x = 60 to 80 um). Global routing ended with no overflow in 19 minutes
(run4: 275 after 80 minutes), and detailed routing converged to 0 violations in 100 minutes.
With the read data no longer forced across the far queue, the far corner dropped out of the
worst paths: 279 of the 313 failing endpoints at global route are in the near queue, and
timing at global route improved from -361.6 ps to -104.7 ps of setup and from -222.3 ps to
-58.9 ps of hold. The placed picture (``doc/layout_placed.png``) no longer shows the full
column of port registers in the far queue's east channel. The repair after the tree needed
12,259 hold buffers against run4's 15,934.

The worst path after routing runs from ``u_copier.buffer_read_q`` to the near queue's bucket
index registers. It is a sizing miss more than a wire miss: an ``AOI22x1`` drives 21 fF with a
403 ps slew and takes 504 ps::

    place16500/Y (BUFx5_ASAP7_75t_L)       15   61.5 fF   31.9   38.3 1048.6 v
    _137661_/Y (AOI22x1_ASAP7_75t_SL)      15   21.0 fF  403.3  503.8 1552.4 ^
    _150425_/Y (OA21x2_ASAP7_75t_L)         1    5.2 fF   48.2   75.0 1627.4 ^
    u_near_queue.bucket_index_q[13][1]$_DFFE_PP_/D                   1629.6
    slack                                                            -202.5

The ECO's repair session read the extracted wires and fixed what it was meant to fix on its
own estimate (1,480 hold endpoints with 1,469 buffers, 360 slew misses with 207 buffers, 450
setup endpoints; +21.9 ps setup and +5.0 ps hold afterwards, with placement parasitics on
the changed nets). The routing of the change did not fit the session: the detailed router's
pin access, which it runs again over the whole design before routing the 3,362 changed nets,
had taken 51 minutes for 30,000 of about 70,000 instance groups. We stopped that session by
hand so that the run could reach a verdict within the working day; the stage then dropped
the round as it is written to, and ended on the detailed route's database (``FLOW-MISS``
line in the log). So the sign-off below judges the routed database without an ECO.

The ECO's routing step needs a cheaper form before the next run. Either the router gets the
changed region only, or the repair places its buffers so that pin access can be reused;
neither has been tried.

Sign-off
--------

``signoff run --record`` in both modes on the final database (started at 19:46, 11 jobs):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure
   * - lock, size, placement, structure, design, coverage, bench, grid, crossings, equiv,
       rtl, lvs, parasitics, corners, power, gatesim, macros, routing, drc, mutants
     - passed
     -
   * - ir
     - drop met; the group fails only because the pending row for it is now empty
     - VDD 15.8 mV (2.25%), VSS 13.7 mV (1.95%), against 3%; route-2 on the old grid read 6.97%
       and 5.55%
   * - slack
     - failed
     - setup -196.5 ps at SS (648 of 49,610 endpoints, 37.4 ns in all), met at TT (the pending
       row for it is now empty); hold -85.5 ps at SS, -81.4 ps at TT, -78.8 ps at FF (616
       endpoints), the same in both modes
   * - electrical
     - open (every miss on the pending list)
     - 1,209 slew misses at SS, 461 at TT, 382 at FF; 3 capacitance misses (27.4 fF against
       23.04 fF)
   * - clocks
     - open (every miss on the pending list)
     - port registers off the mean clock arrival by 89.8 ps at SS against 58.8 ps (195 of
       7,127); 4 clock pins over 60 ps of slew at TT (worst 151.2 ps at
       ``u_pipeline.s3_data_q[32]``)

Verdict::

    SIGNOFF FAIL batfish_pme (not signed off): 24 passed; failed: ir, slack; open: clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir group failed only on its pending row (``nothing fails under the pending row ... remove
the row``), and so did the slack group's row for setup at TT; both rows are removed at this
revision. The record step wrote its 19 figures to ``runs/signoff.csv`` (power 204.5 mW,
setup -0.197 ns, hold -0.086 ns). The timing audit at SS took most of the run: the group
ended 5,283 s after the start.

Release run
-----------

``signoff run signoff/batfish_pme.toml --release`` ran on the same build from 19:49, beside
the sign-off run, with 4 jobs and the pending list of commit 54b1fe9. It took 7,000 s and
ended::

    SIGNOFF FAIL batfish_pme (not signed off): 25 passed; failed: ir, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

A release run excuses no pending item, so the open clocks and electrical groups fail there
too, on the same figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - port registers
     - passed
     - every registered port within 60 um of its register (route-2 also passed)
   * - clock trees
     - failed
     - ``clk`` flops 288.2 to 413.2 ps at SS: insertion 413.2 ps against 400, skew 125.0 ps
       against 80 (route-2: 460.7 and 178.9); SRAMs 281.6 to 375.6 ps; ``reg_clk`` flops 30.5
       ps of skew, its mean 0.9 ps from ``clk``'s
   * - stage margins
     - failed
     - 484 endpoints that met after the tree miss by more than 20 ps (route-2: 1,979);
       median loss 0.1 ps, 95th percentile 71.7 ps, worst 393.8 ps
   * - layer RC correlation
     - failed
     - median 32.9%, 95th percentile 87.7% on 16,910 nets (route-2: 34.3% and 85.6%)
   * - layer RC refit
     - not within 2%
     - against route-2's fit: resistances within 0.15%, capacitances up to 4.79% (M6)
   * - floorplan check
     - passed
     - ``make floorplan-check`` on the final database, in ``make signoff``
   * - scan shift and its failing case
     - passed
     - Icarus shift through all 16 chains (23,662 scan flops) of the final netlist; the cut
       chain fails as it must
   * - four-state and its failing case
     - passed
     - no control output unknown after reset from all-X registers

Port registers, clock trees, stage margins and layer RC correlation ran in ``make signoff``
on the final database; their figures above are from the same scripts run by hand on the same
files while the sign-off ran, which gave the same results.

``make signoff`` ended at 21:48 with::

    signoff: 7 passed, 4 failed: signoff clock-trees stage-margins rc-correlation

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Route-2 (old grid, no ECO)
     - Run4 (dense grid)
     - Run5
   * - congestion estimate after placement
     - 316
     - 1,025
     - 97
   * - global-route overflow
     - 0 (24 min)
     - 275 (80 min)
     - 0 (19 min)
   * - setup at global route (SS)
     - -278.5 ps
     - -361.6 ps
     - -104.7 ps
   * - detailed route
     - 0 violations, 61 min
     - unfinished after 110 min
     - 0 violations, 100 min
   * - sign-off setup at SS
     - -408.3 ps
     - not reached
     - -196.5 ps
   * - sign-off hold at FF
     - -106.1 ps
     - not reached
     - -78.8 ps
   * - slew misses at SS
     - 2,656
     - not reached
     - 1,209
   * - IR drop (sign-off)
     - 6.97% and 5.55%
     - not reached
     - 2.25% and 1.95%
   * - hold buffers after the tree
     - 11,781
     - 15,934
     - 12,259
   * - clock insertion and skew at SS
     - 460.7 and 178.9 ps
     - not reached
     - 413.2 and 125.0 ps

Not run or not finished
-----------------------

- The ECO's detailed route of round 1, stopped by hand after 51 minutes in pin access.
- A second ``make signoff`` run on the same commit.
