Run run17: make signoff of the mended RTL
=========================================

Run17 is ``make signoff`` (``bash scripts/run_signoff.sh 11``) from a clean clone of commit
e748e01 with an empty build folder and 11 threads, started at 21:55. It is the first layout of
the RTL with the four mends of commits 7786deb (control) and 2e65dc8 (copier and mirror): a
``CMD_OP`` write that meets a core reset is dropped, the copier picks no line of a failed page,
a failed page is done only once its copier reads are back, and a destination write error that
``END`` waits for sets ``FAILED`` at completion. The flow, the trees, the layer RC fit and the
ECO are those of the head before the mends (93e731f), so the ECO may route a round again on
its own wires and has 100 minutes of routing a round.

The mends add 949 cells after scan (92,294 against 91,345 in run15 and run16), most of them the mirror's
128 destination-tier flops and their read mux, and the floorplan stays at 52.0% utilization.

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
     - -79.0
     - not timed
     - reset tree 264/46/11/2 buffers by level and 4 pins on the direct buffer; scan enable
       tree on 23,799 pins, 1,045/72/13/2 buffers by level
     - 413 s
   * - 9 repair
     - +20.3
     - not timed
     - 105,694 cells (run16 104,547)
     - 100 s
   * - 10 dplace
     - +19.8
     - not timed
     - overflow estimate 50 (run16 68)
     - 489 s
   * - 11 cts
     - -127.1
     - -73.8
     -
     - 565 s
   * - 12 repair
     - -5.6
     - 0.0
     - 12,343 hold buffers: 1,141 shift, 1,113 SRAM, 1,845 port, 8,244 core
     - 396 s
   * - 13 groute
     - -20.8
     - -5.9
     - no overflow
     - 736 s
   * - 14 droute
     - -56.0 (153 endpoints, TNS -4,059.1), extracted
     - -8.8 (151 endpoints with SS)
     - 0 violations by the router's count, 332 slew pins
     - 3,485 s, 24.0 GB
   * - 15 eco, round 1
     - -2.9 (1 endpoint)
     - -0.5
     - 523 cells added, 141 resized, 1,328 nets; attempt 1 stopped on DRT-1231, attempt 2
       (the whole block) clean in its 8th pass; 21 slew pins
     - 68 min
   * - 15 eco, round 2
     - -5.7 (4 endpoints)
     - +4.4
     - 87 cells added, 11 resized, 201 nets, clean in its 6th pass; 0 slew pins
     - 24 min
   * - 15 eco, round 3
     - +0.9
     - +4.0
     - 4 cells added, 12 nets, clean in its 6th pass; every check of the flow met
     - 20 min
   * - 16 final
     - +0.9
     - +4.0
     - 121,133 cells, 18,110.6 um2; fill and GDS
     - 266 s

The worst path at the detailed route runs from the near port's read skid register
(``u_near_port.skid_read_q``) to the copier's line buffer (-56.0 ps). The near write-ready
input into the near queue SRAMs, run16's worst, is not among the five worst paths of the
stage's report. Neither path passes through the mended logic.

The ECO rounds
--------------

All three rounds were kept. Round 1 found 158 nets over the slew limit on the extracted wires,
made 87 buffers ``BUFx12f``, split 49 nets, and repaired to +20.4 ps on its own estimate. Its
first routing attempt stopped in the third pass::

    [ERROR DRT-1231] Pin far_awaddr\[9\]$_DFFE_PP_/D does not have access point

after which the stage destroyed the wires of every routed net and routed the whole block
again, keeping the guides::

    violations by pass: 48888 9154 6832 396 15 5 5 0

That route took 40 minutes (run16's stalled at two violations and was stopped at 75, and
trial eco-retry on run16's database took 48). Rounds 2 and 3 routed their changed nets in one
attempt each, with no DRT-1231. The stage took 117 minutes in all and ended with
``FLOW 15_eco: every check met, no further round``.

Sign-off
--------

``signoff run --record`` in both modes, 11 jobs, on the final database::

    SIGNOFF FAIL batfish_pme (not signed off): 24 passed; failed: routing, drc, slack, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The groups slack, electrical, routing and drc failed on one item each, the same kind in all
four::

    fail pending/setup/*: nothing fails under the pending row batfish_pme:slack:setup/*: remove the row

The pending list of e748e01 still held run16's rows for setup, hold, slew, capacitance,
routing and DRC, and nothing failed under any of them. ``signoff run --only
slack,electrical,drc,routing`` on run17's build, from a clone of e748e01 whose pending list has
those rows removed (4 jobs), passed slack, electrical and routing. Its drc group had not ended
when this record was written, and the whole run's drc group had failed only on the stale row.
The head's pending list holds only the layer RC correlation row.

- slack: setup +3.4 ps at SS in ``func`` (``host_drs_ready`` to ``host_drs_data[89]``),
  +126.2 ps at TT and +188.6 ps at FF; ``shift`` setup +1.67 ns; hold +4.6 ps at FF, +7.9 ps at
  TT and +8.6 ps at SS in both modes.
- electrical: worst slew 0.319 ns against 0.320 ns at SS (``u_pipeline.s3_data_q[124]``'s D
  pin), worst capacitance 17.5 fF against 23.0 fF.
- routing and drc: no violation (run16: one M4 spacing violation against ``VDD``).
- clocks passed: port skew 39.1 ps against 58.8 ps at SS, clock slew 30.6 ps at TT. IR drop
  2.25% and 1.95%, power 204.8 mW at TT, LVS, equivalence, gatesim, mutants (28 of 30, 18 of
  20), coverage and the bench groups passed.

Own checks: floorplan, scan shift and its failing case, four-state and its failing case, port
registers, clock trees and stage margins passed; layer RC correlation failed.

- Clock trees at SS: ``clk`` flops 310.9 to 373.1 ps, a spread of 62.2 ps (run16 75.9), port
  registers 313.3 to 373.1 ps (mean 340.3), ``reg_clk`` flops 328.3 to 334.0 ps.
- Stage margins: no endpoint that met setup after the tree's repair misses by more than 20 ps
  on the final database (88 on the detailed route).
- Port registers: every registered port within 55.5 um of its pin.
- Layer RC correlation: median 30.8%, 95th percentile 85.8% on 16,862 nets (run16 32.3% and
  87.1%).

.. list-table:: Before and after, at sign-off
   :header-rows: 1

   * - Figure
     - run15 (beeadc0)
     - run16 (20eaece)
     - run17 (e748e01)
   * - Setup at SS
     - +0.1 ps
     - -45.6 ps
     - +3.4 ps
   * - Hold at FF
     - +2.7 ps
     - -17.0 ps
     - +4.6 ps
   * - Slew pins at SS
     - 19
     - 406
     - 0
   * - Routing and DRC violations
     - 0
     - 1
     - 0
   * - ECO rounds kept
     - 2
     - 0
     - 3
   * - clk flop spread
     - 79.2 ps
     - 75.9 ps
     - 62.2 ps
   * - Stage margin misses
     - 0
     - 16
     - 0

What run17 decides: the mended RTL lays out and closes timing with the flow of the head. The
ECO's retry path for a whole-block route was not needed, since that route ended clean in its
8th pass, but the raised routing budget let round 1 finish where run16's was dropped. The
verdict failed only on stale pending rows, which the next commit removes; the one target
still missed is the layer RC correlation, an own check. The cause of DRT-1231 is still not
found.
