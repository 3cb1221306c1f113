Run run6: the ECO stage again on run5's routed database
=======================================================

Run5's ECO round was stopped by hand after its detailed route had spent 51 minutes in pin
access (30,000 of about 70,000 instance groups). Run6 restarts ``make signoff`` from that
stage: a clean clone of commit 940be4b over a copy of run5's build folder, so the content
stamps kept stages 1 to 14 (synthesis to detailed route, flow of 54b1fe9) and ran the ECO
stage again, 11 threads, from 22:40. Commit 940be4b changed three things in the ECO:

- The route session no longer runs with ``MALLOC_ARENA_MAX=2``. With two memory arenas the
  router's eleven threads waited on each other.
- The repair used the routed stage's 20% slew and load margins.
- Up to two rounds.

Pin access
----------

The arena cap was the cause of the slow pin access. Without it, the route session's pin
access took 10 min 36 s for all 70,330 instance groups (1 h 54 min of CPU time), against 8 min
51 s in the detailed route stage, which has no routed wires to look through::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 01:54:10, elapsed time = 00:10:36, memory = 1335.24 (MB)

Repair
------

The repair session (12 minutes) read the extracted wires of run5's detailed route and
repaired them on its own estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - 14_droute, extracted
     - After the repair, placement estimate on the changed nets
   * - setup at SS
     - -202.5 ps, 667 endpoints, -39.5 ns
     - +21.6 ps
   * - hold at FF / SS
     - -79.1 / -85.9 ps, 634 endpoints
     - +5.0 / +5.2 ps
   * - slew / capacitance misses
     - 1,241 / 3
     - 80 / 0

It added 2,105 cells (1,474 hold buffers, 627 slew and wire buffers) and resized 52, which left
4,201 nets to route. With the slew margin, ``repair_design`` found 742 misses where run5's
repair without it had found 360, and put in 627 buffers instead of 207.

Routing the change
------------------

The first routing attempt stopped in its third pass on a pin that had lost its access point,
as the stage allows for::

    [ERROR DRT-1231] Pin replay_data\[104\]$_DFF_P_/SI does not have access point
    FLOW 15_eco: DRT-1231 on 1 nets (net33906), their wires destroyed

The second attempt routed past that point but stalled. Violations after each pass: 22,316,
2,785, 2,324, 1,143, 1,015, 872, 839, 821, 821, where the detailed route stage had gone from
844 to 0 in nine more passes. We stopped the run at 01:09, during the tenth pass.

The same route, run again with a DRC report after each pass (``-drc_report_iter_step 1``),
shows where. After the third pass, 1,600 of the 2,324 markers lie in one window,
x = 120 to 160 um and y = 40 to 60 um. That is the near port's register band, where the
pulled port registers stand. Its cells cover 1,331 of 1,400 um2 (95%) between y = 30 and
65 um, and the repair had put 247 of its new cells there, 161 of them ``BUFx4f`` slew and
wire buffers. Of all markers, 2,131 are between a changed net and a net that kept its wire.
After the eighth pass 819 of the 821 markers that stayed are in x = 130 to 150 um and
y = 40 to 60 um.
So the change has no room to route among the existing wires. The full detailed route clears
the same window because it routes every net from scratch.

What changed after run6
-----------------------

- The repair goes back to no slew or load margin (commit 1abd16b), so that it adds about a
  third of the buffers.
- An ECO route stops after 20 passes. A stalled route then drops its round within about an
  hour instead of running the stage's 64 passes (commit 1abd16b).
- ``make signoff`` allows one ECO round (commit 34d7b2b).
- The cause is the density of the near port's register band, which also makes the clock
  tree's late tail (trial tree-9). The port register pull is the thing to change.

Not run: the rest of the ECO, the final database, the sign-off and the own checks. There is
no new sign-off verdict, so run5's stands.
