Run run18: the waiting-page mend on a rederived outline, stopped
================================================================

Run18 is ``make signoff`` (``bash scripts/run_signoff.sh 11``) from a clean clone of commit
5f5e617 with an empty build folder and 11 threads, started at 03:36. It is the first layout of
the RTL in which a page that fails while it waits for the copier is done from its FIFO entry or
the next-page register. The mend keeps a failed bit, a reached bit and the destination's
accepted count for each of the 16 FIFO entries and for the next page, 187 flops in all, and
compares each count with the acknowledged count of its tier.

That added 1,782 cells after scan (94,076 against 92,294 in run17) and 225 um2 of cell area
(15,417.3 against 15,191.9 um2). The flow still derived the core side from each netlist at
52%, rounded to 1.08 um, and the floorplan stage printed::

    FLOW outline: S 239.76 um, cells 15417.3 um2, macros 7022.4 um2, L core 43113.6 um2, utilization 52.0%

Run17's netlist had rounded to 238.68 um. A 239.76 um side gives a 244.08 um die and a
59,575 um2 bounding box, over the die-area limit of 59,100 um2, so the sign-off's goals group
would have failed. We stopped the run during its first ECO round and fixed the outline
instead (commit 97b9373): the flow keeps the side of the RTL freeze, 238.68 um, and the
floorplan stage fails if a netlist moves the utilization more than two points off 52%. Run19
lays out the same RTL on that outline.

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
     - -185.9
     - not timed
     - 105,550 cells
     - 392 s
   * - 9 repair
     - +20.7
     - not timed
     - 107,267 cells
     - 96 s
   * - 10 dplace
     - +18.3
     - not timed
     - overflow estimate 186 (run17 50): M2 14, M4 97, M6 75
     - 411 s
   * - 11 cts
     - -125.6
     - -102.7
     -
     - 340 s
   * - 12 repair
     - +7.0
     - -7.7
     - 11,756 hold buffers
     - 317 s
   * - 13 groute
     - -0.4
     - -6.1
     - no overflow
     - 818 s
   * - 14 droute
     - -65.0 (437 endpoints, TNS -10,803.2), extracted
     - -10.5
     - 0 violations by the router's count, 415 slew pins
     - 3,393 s, 24.4 GB
   * - 15 eco, round 1
     - stopped
     -
     - 581 cells added, 192 resized, 1,508 nets; the first route stopped on DRT-1231 at
       ``u_near_port.buffer_address_q[2][15]``'s SE pin (net ``scan_tree_1_678_net``), and
       the run was stopped during the route of the whole block that follows
     -

The worst path at the detailed route is run17's, from the near port's read skid register
(``u_near_port.skid_read_q``) to the copier's line buffer (``u_copier.buffer_data[524]``),
and it does not pass through the mended logic.

Not run: the rest of the ECO stage, the final stage, GDS, the views, the sign-off and the
project's own checks.
