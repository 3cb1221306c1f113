Trials tree-c1 and stall-1: clock trees and the stall's enable trees on run3's tree
==================================================================================

Both trials started from run3's databases (commit 00fbdee): its detailed placement and its
clock tree stage. Run3's own repair after the tree failed (see ``run3.rst``), so neither
trial has a routed database, and all figures are estimates at SS with propagated clocks.
Neither change is in the flow yet.

Clock trees (tree-c1)
---------------------

Route-2 missed both tree targets on extracted wires: 460.7 ps of insertion against 400 and
178.9 ps of flop spread against 80. The layer RC correlation had shown clock leaf nets
extracting at twice the estimate's resistance per um, so the first suspect was the clock
wire RC. Run3's tree, timed on the placement estimate and then on a global route of the same
database (5 rounds with congestion allowed, the flow's layer settings), says otherwise:

.. list-table::
   :header-rows: 1

   * - clk sinks
     - Count
     - Placement estimate: min / mean / max (ps)
     - Global route: min / mean / max (ps)
   * - ungated flops
     - 11,565
     - 340.0 / 356.6 / 417.4
     - 328.6 / 346.8 / 382.8
   * - gated flops
     - 7,120
     - 343.2 / 357.5 / 378.8
     - 325.1 / 353.8 / 459.7
   * - port registers
     - 4,791
     - 342.6 / 356.8 / 399.2
     - 331.4 / 369.4 / 460.7
   * - SRAM clock pins
     - 42
     - 337.3 / 352.0 / 385.6
     - 324.1 / 351.0 / 390.3

The 1,509 leaf nets are short (1,363 of them under 20 um) and their wire delay is 1.0 ps on
the estimate and 1.6 ps routed, so the leaf RC error is worth about a picosecond. Trunk
wires read 8 to 10 ps faster routed, because M4 to M7 cost less than the fitted clock value.
The spread comes from a tail of 1,198 sinks over 400 ps (1,024 far port registers and 174
gated flops of the far queue), 79.8 ps later than estimated on average, and four nets of
the gate tree carry nearly all of it. ``clknet_3_5_0_clk`` alone, 55 um of half-perimeter,
was routed 190 um, north to y = 90 um and back, for 39.8 ps of it. These nets cross the far
port and far queue region, the congested corner of the block.

A second source is the tree builder's balancing: three delay buffers at the register root
(about 57 ps) and up to five on each gate path, then 302 gate delay buffers from the flow.
Without them the ungated flops would sit at 296 ps mean and 357 ps worst on the estimate.

Trial tree-c1 bypassed every delay buffer of both trees, let the flow delay only the early
gates, and gave a clock net with three or more buffer or gate loads over 50 um a second
driver for its far half.

.. list-table::
   :header-rows: 1

   * - All clk flops
     - Run3's tree
     - tree-c1
   * - placement estimate: min / mean / max, spread (ps)
     - 340.0 / 356.9 / 417.4, 77.4
     - 283.9 / 305.5 / 371.5, 87.5
   * - global route: min / mean / max, spread (ps)
     - 325.1 / 353.6 / 460.7, 135.5
     - 269.2 / 297.0 / 453.5, 184.3
   * - delay buffers (tree, gates, reg_clk balance)
     - 53, 302, 9
     - 0, 70, 7
   * - setup at SS and hold at FF after the tree, before repair (ps)
     - -148.8, -87.8
     - -101.5, -90.2

The body of the tree moved 56 ps earlier and the detoured tail did not, so the spread grew.
The split step did not help (its own copy's net routed 198 um for 88 um of half-perimeter),
and macro clustering of the gate pins (trial c2) was worse: 501.2 ps and 232.0 ps routed.
The change is therefore not taken. Without the tail the ungated flops spread 54 ps routed,
so the targets look reachable once the gate-tree nets no longer detour round the far
corner; that was not shown.

The stall's enable trees (stall-1)
----------------------------------

The copier stall is the copy read tracker's hazard (``u_copy_reads``). Through the queues'
accept logic and the pipeline's stage logic it reaches the enables of 10 gate enable nets
from 7 logic drivers: the far queue's slice gates (33 loads), the near queue's (70), the
pipeline's s2, s3 and s4 gates and the host replay gates. Trial stall-1 removed global
placement's buffers from these nets and gave each a planned tree: loads split in halves until
a group holds at most 12 pins within 30 um, one ``BUFx4`` at each group's centroid, and the
buffers grouped again by count up to the driver (65 buffers in all). It was applied to run3's
global placement, and stages 9 to 12 ran unchanged.

Worst setup slack through the stall at SS in ps, placement estimate, propagated clocks. The
middle columns apply the setup half of the repair after the tree to each tree stage's
database in the same way:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - run3, after the tree
     - stall-1, after the tree
     - run3, setup repaired
     - stall-1, setup repaired
     - stall-1, repair stage
   * - far slice gates
     - -7.6
     - +47.3
     - +114.2
     - +162.9
     - +166.8
   * - near data gates
     - +125.3
     - +134.5
     - +208.2
     - +210.0
     - +211.5
   * - pipeline s2 gates
     - -125.6
     - -94.9
     - +35.2
     - +37.6
     - +40.3
   * - pipeline s3 gates
     - -148.8
     - -108.1
     - +22.2
     - +40.0
     - +42.9
   * - pipeline s4 gates
     - -91.6
     - -123.4
     - +23.3
     - +84.9
     - +88.6
   * - host replay gates
     - -120.6
     - -144.1
     - +27.0
     - +72.4
     - +76.5

After repair every stall path meets timing with or without the trees, by 22.2 ps at worst
without them and 40.3 ps with them. The trial's tree stage differed from run3's in its
balancing (one root delay buffer bypassed, 51 gate delay buffers against 302), which moved
the far source flop 34 ps earlier, so about 15 ps of the far gain is the tree's own. The far
path runs under the notch's inner corner rather than round it: from the tracker at (131, 96)
um west to the hazard's AND tree at about (55, 114), back east to the far accept logic at x =
171 to 183 um, and west again to the slice gates, about 400 um for 75 um of straight line.
The hazard logic placed at the west end is the cost that remains; it closes on the estimate
but was not routed.

Not run
-------

Routing, extraction and the sign-off on either change, the hold repair of tree-c1, and the
effect of stall-1 on hold and congestion beyond the stage lines (10_dplace overflow estimate
1,564 against run3's 1,548; hold at FF after repair -2.2 ps).
