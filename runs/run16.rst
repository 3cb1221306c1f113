Run run16: make signoff on a clean clone of 20eaece, the ECO round dropped
==========================================================================

Run16 is ``make signoff`` (``bash scripts/run_signoff.sh 11``) from a clean clone of commit
20eaece with an empty build folder and 11 threads, started at 04:17 and left to run to its
end (08:11). It is the first whole run of the two planned trees that run15 did not have: the
core reset tree (7c3c675) and the scan enable tree (20eaece). The RTL, the layer RC fit and the
ECO are run15's.

The ECO's only round was dropped when its second routing attempt reached the round's routing
budget, so the final database is the detailed route's, with no repair after routing. The
sign-off verdict is therefore worse than run15's, and release 1.0 stays run15's build.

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
     - -84.9
     - not timed
     - reset tree 223/43/12/3 buffers by level and 4 pins on the direct buffer; scan enable
       tree on 23,663 pins, 1,035/71/15/3 buffers by level
     - 322 s
   * - 9 repair
     - +21.9
     - not timed
     - 104,547 cells (run15 103,913)
     - 105 s
   * - 10 dplace
     - +20.7
     - not timed
     - overflow estimate 68 (run15 72)
     - 381 s
   * - 11 cts
     - -126.7
     - -73.6
     -
     - 392 s
   * - 12 repair
     - -1.1
     - +2.1
     - 11,466 hold buffers: 1,221 shift, 863 SRAM, 1,741 port, 7,641 core
     - 376 s
   * - 13 groute
     - -19.5 (59 endpoints, TNS -288.4)
     - -16.2
     - no overflow
     - 717 s
   * - 14 droute
     - -47.2 (96 endpoints, TNS -1,106.5), extracted
     - -17.1 (273 endpoints with SS)
     - 0 violations by the router's count, 417 slew pins, none of them a scan enable pin
     - 3,171 s, 23.3 GB
   * - 15 eco, round 1
     - dropped
     - dropped
     - repair to 769 cells added, 152 resized (1,792 nets); attempt 1 DRT-1231 after 12
       minutes, attempt 2 (the whole block) stopped at the 75-minute budget
     - 90 minutes
   * - 16 final
     - -47.2
     - -17.1
     - 118,468 cells, 17,793.6 um2; fill and GDS
     - 284 s

The worst path at the detailed route runs from the near port's write ready input
``near_wready`` to the read enables of six near queue SRAMs (-47.2 ps), followed by the host
return slice and the far queue's slice words (-25.1 to -20.5 ps). Run15's worst at the same
stage was the reset chain into ``u_remap`` (-36.3 ps). In run16 the remap registers stand at
+408.8 ps and the host readies and valids at +165.4 ps or better, so the reset tree did at
the detailed route what trial rst-2 showed at global route.

The ECO round
-------------

The repair session found 190 nets over the slew limit on the extracted wires, made 100
buffers ``BUFx12f``, split 78 nets and repaired to +20.6 ps on its own estimate. The
first routing attempt stopped in the first pass::

    [ERROR DRT-1231] Pin u_host.u_tracker.address_q\[11\]\[4\]$_DFFE_PP_/SE does not have access point

and the second attempt routed the whole block::

    violations by pass: 49894 10234 8237 811 195 88 18 12 12 11 3 3 ... 3 2 2 ... 2

It reached 3 violations in its 10th pass and 2 (one M2 and one M4 metal spacing) in its 44th,
and was still at 2 in its 58th pass when the round's 75-minute routing budget (12 minutes of
it spent in the first attempt) stopped it. The stage then ended on the detailed route's
database::

    FLOW 15_eco: round 1: routing attempt 2 stopped at the budget of 75 minutes (15_eco.route1.2.log), so the stage ends on 14_droute, no further round

Run15's whole-block routes had ended clean in their 32nd and 8th passes.

The pin that DRT-1231 named was looked at on the round's database before routing (the repair
session run again in a copy of the build gave the same cells and nets): it has its preferred
access point, its net (``scan_tree_1_188_net``) kept its wires, and no cell within 1.5 um is
new. The router's own pin access reported no pin without an access point
(``#stdCellPinNoAp = 0``), and the error came from a worker in the first pass. Run15's second
round named two scan enable pins whose nets had the same driver and loads before and after
the round, with no new cell within 1 um either. So the stop is not caused by the round's own
edits next to the named pin, and its cause is still not found.

Sign-off
--------

``signoff run --record`` in both modes, 11 jobs, on the final database::

    SIGNOFF FAIL batfish_pme (not signed off): 24 passed; failed: routing, drc, slack, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -45.6 ps at SS in ``func`` (``near_wready`` to
  ``u_near_queue.gen_data[0].u_data_ram.u_macro/ren_in``, 81 endpoints); hold -17.0 ps at FF
  (293 endpoints) and -19.5 ps at SS. Output paths met at every corner, and ``shift`` setup
  met by 5.10 ns.
- electrical: 406 slew pins at SS, 142 at TT, 93 at FF, worst 0.746 ns, and one capacitance
  pin (28.3 fF against 23.0 fF). None of the slew pins is a scan enable pin (run15: 16 of 19,
  after two ECO rounds).
- routing and drc: one M4 spacing violation, between ``VDD`` and
  ``u_near_queue.gen_data[5].u_data_ram.read_data[36]`` at (40.50, 79.09) um, which the
  detailed router had counted as clean. The sign-off's DRC reads it as M4.S.1 twice. Run13 to
  run15 had their final wires from ECO routes and passed both groups.
- clocks passed: port skew 41.0 ps against 58.8 ps, clock slew 32.0 ps at TT. IR drop 2.25%
  and 1.95%, power 204.4 mW at TT, LVS, equivalence, mutants, coverage and the bench groups
  passed.

Own checks: floorplan, scan shift and its failing case, four-state and its failing case, port
registers and clock trees passed; stage margins and layer RC correlation failed.

- Clock trees at SS: ``clk`` flops 272.0 to 347.9 ps, a spread of 75.9 ps (run15 79.2),
  port registers 284.8 to 347.1 ps (mean 312.0), ``reg_clk`` flops 294.8 to 310.6 ps.
- Stage margins: 16 endpoints that met setup after the tree's repair miss by more than 20 ps
  on the final database (the six near queue read enables and ten far queue slice words),
  which here is the detailed route's.
- Layer RC correlation: median 32.3%, 95th percentile 87.1% on 16,534 nets (run15 32.1% and
  87.6%).

.. list-table:: Before and after, at the detailed route (the flow's extraction) and at sign-off
   :header-rows: 1

   * - Figure
     - run15 (beeadc0)
     - run16 (20eaece)
   * - Setup at SS, detailed route
     - -36.3 ps (149 endpoints, TNS -2,618.8)
     - -47.2 ps (96 endpoints, TNS -1,106.5)
   * - Hold at FF, detailed route
     - -23.2 ps
     - -17.1 ps
   * - Slew pins, detailed route (scan enable pins among them)
     - 442 (32)
     - 418 (0)
   * - Worst remap register, detailed route
     - -36.3 ps
     - +408.8 ps
   * - ECO rounds kept
     - 2
     - 0
   * - Slew pins at sign-off, SS (scan enable pins)
     - 19 (16)
     - 406 (0)
   * - Setup at SS at sign-off
     - +0.1 ps
     - -45.6 ps
   * - clk flop spread
     - 79.2 ps
     - 75.9 ps

What run16 decides: both trees do what they were built for. The scan enable pins, which were
16 of run15's 19 slew pins at sign-off, are gone from the slew lists at every stage, and the
reset chain is no longer near the worst paths. The run as a whole is worse than run15 because
its ECO round was dropped, which leaves the detailed route's setup, hold and slew misses and
one spacing violation against ``VDD`` that the router had not counted. The ECO's routing is
now the weakest step of ``make signoff``: every round since run10 has stopped on DRT-1231 and
routed the whole block, and such a route can stall on a few violations.

Trial se: the scan enable tree to global route
----------------------------------------------

Before run16, the tree was tried on run15's floorplan database (stages 1 to 7 copied with
their stamps into a clone of the head), through global placement and the placement repair at
11 threads and on to global route at 4 threads. Its figures to 13_groute are the same as
run16's to the tenth of a ps: +21.9 ps after the placement repair with 634 cells more than
run15, an overflow estimate of 68, and at global route -19.5 ps (59 endpoints, TNS -288.4)
against run15's -16.2 ps (30, -134.5), with 244 slew pins on the estimate against run15's 268,
none on a scan enable pin (run15 6). CI's steps on commit 6f10492 (``scripts/run_ci.sh 4`` on a
clean clone) passed, the floorplan check among them (every SE pin is driven from ``scan_en``).

Trial eco-retry: the same route again
-------------------------------------

To see whether the stall was the route's own, the round's repair session was run again in a
copy of run16's build (4 threads; it gave the same 769 cells, 152 resized and 1,792 nets),
every wire was destroyed as after DRT-1231, and the whole-block route ran once more with 11
threads beside run16's sign-off jobs::

    violations by pass: 49720 10495 8696 740 229 151 97 53 34 29 8 8 2 2 ... 2 0
    FLOW 15_eco: 0 routing violations (its input had 0)

It stood at 2 from its 12th pass to its 42nd and ended clean in its 43rd, after 48 minutes.
Run16's own route of the same database had been stopped in its 58th pass, so a stall at two
violations is common to both and how long it lasts is not. The flow now gives the round's
routing 100 minutes instead of 75, and keeps a route that ends with at most 10 violations
beyond its input's, so that the next attempt routes again on its wires. The trial did not
reach that retry, and neither extraction nor timing ran on its routed database.
