Run run3: port registers stopped short of the far queue, failed in hold repair
==============================================================================

Run3 was ``make signoff`` from a clean clone of commit 00fbdee with an empty build folder, 11
threads. It was the first run with the ECO stage, and the first in which each port register
was pulled along its own way in to 50 um from its pin and stopped short of any macro, halo
or pin channel on that way. It ended after 61 minutes in the repair after the tree, so the
signoff command and the own checks did not run.

What happened
-------------

The pull did what it was written for, and packed the far port's column. The far queue spans
x = 159.8 to 224.4 um and y = 2.2 to 70.3 um, 15 um inside the east edge, and 650 or so of
the 1,116 far pins lie along it. Their registers all stopped in the 13 um column between the
queue and the pins::

    FLOW place: 1454 port registers pulled to at most 50 um from their pins along their way in,
      359 of them short of a macro or pin channel; farthest was 121.8 um
    FLOW 10_dplace global route overflow: M1 0, M2 97, M3 76, M4 808, M5 48, M6 484, M7 35, Total 1548

The congestion estimate (316 in route-2) had 1,390 of its 1,548 overflows within 40 um of
the southeast corner. After the tree, 3,666 cells with 656 um2 of area stood in the column
below y = 60 um (71% of its rows), and the hold buffers behind the far inputs did not fit::

    [INFO DPL-0034] Detailed placement failed on the following 17 instances:
    [INFO DPL-0035]  output1795
    ...
    [INFO DPL-0035]  far_awaddr\[35\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2 (straight pull to 45 um)
     - run3 (stop short of the queue)
   * - 8 gplace, setup at SS (ideal clocks)
     - not recorded
     - -68.5 ps
   * - 9 repair
     - not recorded
     - +27.8 ps
   * - 10 dplace, congestion estimate
     - 316 overflows
     - 1,548 overflows
   * - 11 cts, before repair
     - -122.2 ps setup, -89.9 ps hold at FF
     - -148.8 ps setup, -87.8 ps hold at FF
   * - 12 repair
     - +8.9 ps setup, -7.8 ps hold
     - failed (DPL-0036)

Fix
---

Commit 77fcb17 returns to route-2's straight pull to 45 um, which legalises and routes. The
far pins along the queue have no place within 60 um that is neither in the queue's pin
channels nor in the column, so both give long wires there. That is a floorplan question (the
far queue against its own pins), left open.

Power grid on run3's placement
------------------------------

Run3's detailed placement (``10_dplace.odb``) served to judge the grid before a routed run
took it up. ``make ir-map`` (``scripts/ir_map.tcl``) times the database at TT, adds 3 mW to
each SRAM, feeds each supply over its M9 pin straps and solves the grid with OpenROAD's
analyzer. Its figure for the route-1 grid came within 0.7 mV of route-2's sign-off figure on
VDD (48.1 against 48.8 mV), so it ranks grids well.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst drop
     - VSS worst drop
     - Worst place
     - M5 and M7 routing resources
   * - route1 (M8 and M9 at 21.6 um, SRAMs on M5 straps only)
     - 48.1 mV (6.87%)
     - 38.5 mV (5.50%)
     - far queue SRAM ``gen_data[6]``
     - 1,397,337 and 1,149,045
   * - mesh (M8 and M9 at 10.8 um, M5 over the SRAMs at 1.344 um)
     - 35.3 mV (5.04%)
     - 28.7 mV (4.09%)
     - far queue SRAM ``gen_data[5]``
     - not measured
   * - dense, with the SRAMs' M7 straps at 10.8 um
     - 25.5 mV (3.65%)
     - 52.2 mV (7.45%)
     - the far port's column at the southeast corner
     - not measured
   * - dense (mesh plus M7 straps over the SRAMs at 5.4 um)
     - 15.5 mV (2.21%)
     - 13.6 mV (1.94%)
     - none over 21 mV (3%)
     - 1,368,900 and 1,117,797

Cells next to the worst SRAM of the route1 grid dropped 23.5 to 28.8 mV, so about 20 mV of
the SRAM's 48.1 mV lay between the mesh and its M4 pins, and the rest in the mesh down to
M6. The SRAMs' M7 straps carry the current from M6 up to M8 over each macro. At a pitch of
10.8 um one rail's straps miss the far port's column, where the core's own M7 straps end,
and that rail's drop there rose to 52 mV.

The dense grid takes 2.0% of M5's and 2.7% of M7's routing resources, nearly all over the
SRAMs. A global route on run3's placement could not judge it, because before the tree the
clock net has 13,809 pins and neither grid converged within the 30 rounds; those two
routes were stopped. Global routing after the tree is judged in run4.

The maps, VDD left and VSS right, blue at no drop through red at 21 mV and white above it:
``doc/ir_route1_grid.png`` (before) and ``doc/ir_dense_grid.png`` (after).

Not run
-------

The signoff command, the own checks, routing and the ECO stage (the run ended before them).
The IR figures are the flow's own estimate on a placed database, not the sign-off's, and
rest on the SRAMs' typical-only views and the 3 mW per SRAM of the specification.
