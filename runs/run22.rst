Run run22: the ECO on run21's detailed route, without buffer removal
===================================================================

Run22 carries run21 on from its detailed route. Its RTL is run21's, with both mends of a page
that waits for the copier (5f5e617 and 196def3). Its flow is commit 471f8d6, which differs
from run21's only in the ECO file (``eco.tcl``):

- The ECO's setup repair runs without buffer removal (``-skip_buffer_removal``), since run21's
  round 1 stopped in that repair on GRT-0703.
- ``eco_stage_minutes`` is 50 instead of 100, so a round that had to route the whole block
  again is the last one and the sign-off can follow within a working session.

The build folder is a copy of run21's up to its detailed route (``14_droute.odb``) in a clean
clone of 471f8d6. The global route stage hashes the ECO file too, since its repair uses
procedures of that file, so make would have run the global route again. Neither change
touches those procedures, so the copied global route database was given a newer date than its
new stamp and kept; from ``15_eco`` on, the stages ran under ``make final THREADS=12`` and
``make gds THREADS=12``. A clean ``make final`` of 471f8d6 would run the global and detailed
route again, and as run20 and run21 show, those do not repeat exactly.

Stages
------

Stages 1 to 14 are run21's (its record gives them). From the ECO on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
     - Time
   * - 14 droute (run21)
     - -50.0 (191 endpoints, TNS -2,256.4), extracted
     - -6.4 (-1.7 at SS)
     - 0 violations; 626 slew pins, 1 capacitance pin
     - 3,524 s
   * - 15 eco, round 1
     - -18.1 (12 endpoints, TNS -72.0), extracted
     - -1.1 (+6.2 at SS; 1 endpoint)
     - 468 cells added, 355 resized, 1,530 nets; attempt 1 stopped on DRT-1231, attempt 2
       (the whole block) clean in its 9th pass; 17 slew pins, no capacitance pin
     - 84 min of routing, 5,444 s in all, 22.2 GB
   * - 16 final
     - -18.1
     - -1.1 (+6.2 at SS)
     - 129,653 cells (25,141 flops, 29,649 buffers), 19,447.4 um2, SLVT 6.0%
     - 374 s; GDS 44 s (``GDS check passed``)


Trial eco-split
---------------

Before 471f8d6 the ECO was run once on the same copy with commit 3113433, which left buffer
removal on and sent each split buffer whose halfway point lay on an SRAM (or its halo) or off
the rows to its driver's place. Of round 1's 151 split buffers, 43 went to their driver, and
the setup repair stopped on the same GRT-0703 in its first pass. 471f8d6 takes that change
back: beside a driver that the drivers step had already made ``BUFx12f``, a ``BUFx6f`` adds
delay without lowering the long wire's slew, and the legaliser moves a buffer off an SRAM by
itself.

The ECO round
-------------

Round 1 found 386 nets over the slew limit on run21's extracted wires, made 286 buffers
``BUFx12f`` and 63 logic cells stronger, split 151 nets by a ``BUFx6f`` halfway to their sinks,
and its design repair put in 10 buffers. The setup repair, now without buffer removal, ran
through (run21's stopped in its first pass), and the round ended at +20.3 ps of setup and
+5.0 ps of hold on its own estimate of the changed nets. Its first routing attempt stopped
on::

    [ERROR DRT-1231] Pin u_host.u_tracker.valid_q\[3\]$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin u_copier.buffer_data\[1023\]$_DFF_P_/D does not have access point

the nets ``scan_tree_1_337_net`` (a scan enable net again) and ``_000559_``, and the stage
routed the whole block again on its guides::

    violations by pass: 56658 11181 9202 386 42 11 2 2 0

That route took 60 minutes, the round 84. On the extracted wires the round took setup from
-50.0 to -18.1 ps (TNS -2,256.4 to -72.0 ps, 191 to 12 endpoints), hold at FF from -6.4 to
-1.1 ps and slew pins from 626 to 17. With 84 minutes against ``eco_stage_minutes`` (50) the
stage ended after the round.

The worst setup paths start at input ports: ``near_wready`` to the near write data register
``near_wdata[302]`` (-18.1 ps) and ``host_drs_ready`` to the DRS data registers
``host_drs_data[473]``, ``[484]`` and ``[487]`` (-15.2, -10.0 and -8.5 ps), where a ready
input enables a whole 512-bit register. The worst slew is 341.6 ps against 320 ps at
``u_pipeline.s3_data_q[27]``'s D pin.


Sign-off
--------

``bash scripts/run_signoff.sh 15`` on the build, from 18:29 (the flow and GDS steps found
their databases up to date). The command, ``signoff run --record``, 15 jobs,
ended at 19:51::

    SIGNOFF FAIL batfish_pme (not signed off): 25 passed; failed: slack, electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack failed: setup -20.2 ps at SS in ``func``, ``near_wready`` to ``near_wdata[302]``'s register
  (14 of 52,629 endpoints, -87.6 ps in all); hold -1.2 ps at FF in ``func`` and ``shift``,
  ``replay_data[424]`` to a host replay slice register (1 endpoint).
- electrical failed: 12 slew pins over 320 ps at SS in both modes, worst 340.8 ps at
  ``u_pipeline.s3_data_q[27]``'s D pin.
- Passed: size, placement, structure, design, grid, crossings, equiv, lvs, rtl, coverage,
  macros, parasitics, corners and bench, drc, routing, mutants (28 of 30, 18 of 20), gatesim, power (206.1 mW at TT), ir (15.7 mV, 2.25%, on VDD; 13.7 mV, 1.95%, on VSS), clocks (port registers within 32.2 ps of the mean at SS, clock slew 35.6 ps at TT), constrained, sdc and goals.

The pending list that the run read held only the layer RC correlation row. The commit that
lands this record adds rows for the setup, hold and slew misses above and for the two own
checks below; with those rows, ``signoff run --only slack,electrical -j 4 --out build/signoff/pending-check`` on the same build read both groups as open (SIGNOFF PARTIAL, slack and electrical open).

Own checks: views, floorplan (55.4% of netlist cells and macros on the final database), scan
shift and its failing case, four-state's failing case, port registers (every registered port
within 55.1 um of its pin) and stage margins passed. Three failed:

- clock trees: ``clk`` flops 262.4 to 348.2 ps at SS, a skew of 85.9 ps against 80 ps (run17
  62.2 ps); SRAM clock pins 279.7 to 312.9 ps, port registers 294.8 to 347.9 ps, ``reg_clk``
  flops 321.5 to 326.6 ps.
- four-state: Icarus Verilog 13.0 stopped on an internal assertion (``elab_expr.cc:2677``)
  while elaborating the copier's FIFO barrier compare, a member select of a packed struct array
  element in a loop, which commit 5f5e617 added. No run since then had reached this check. The
  check did not run, so it fails; it has no stand-in.
- layer RC correlation: median 32.0%, 95th percentile 85.8% on 16,955 nets over 20 um (signal
  31.0% and 85.8%, clock 51.8% and 86.1%; run17 30.8% and 85.8%).

Stage margins: no endpoint that met setup after the tree's repair misses by more than 20 ps on
the final database; 28 did on the detailed route before the ECO (median loss 0.5 ps, 95th
percentile 49.8 ps on the final database).

