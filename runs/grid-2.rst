Trial grid-2: what the power grid costs global routing, on one placement
========================================================================

Trial grid-2 takes run4's detailed placement (``10_dplace.odb``, flow of a4cc32a, the
``dense`` grid), removes its power grid and builds it again as another variant of
``block_power_grid``, then makes the same congestion estimate as the detailed-placement
stage (global route with layer adjustment 0.25 and 10 congestion rounds). Four variants ran
side by side at three threads each, about 12 minutes each. The drop estimate
(``make ir-map``: the flow's own static analysis at TT, 3 mW per SRAM, fed over the whole of
each M9 pin strap) ran on the same database for two of them.

Congestion estimate (overflows by layer)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Grid
     - M2
     - M4
     - M6
     - Total
   * - dense (run4's own grid, rebuilt unchanged)
     - 30
     - 237
     - 617
     - 902
   * - route1 (runs route-1 to run3)
     - 14
     - 154
     - 426
     - 617
   * - mesh (dense, no M7 straps over the SRAMs)
     - 34
     - 110
     - 484
     - 651
   * - sram_m7 (dense, with route1's M5 straps over the SRAMs)
     - 15
     - 155
     - 534
     - 722

M3, M5 and M7 have 4 to 12 each in every variant. Run4's own stage reported 1,025 for the
same placement and grid at eleven threads; this trial's 902 is the figure to compare the
variants with.

Drop estimate on the same placement
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - dense
     - 15.38 mV (2.20%), far queue register at (238.9, 104.5)
     - 13.52 mV (1.93%)
   * - sram_m7
     - 15.50 mV (2.21%), near queue SRAM ``gen_data[6]``
     - 13.52 mV (1.93%)

Map of the sram_m7 grid: ``doc/ir_sram_m7_grid.png`` (2 um tiles, blue 0 to red 21 mV, VDD
left, VSS right; no tile over 21 mV on either net).

What the trial shows
--------------------

The grid is a third of run4's congestion; the other two thirds come with the placement
itself, which overflows by 617 even on route-1's grid. The M5 straps at 1.344 um over the
SRAMs cost 180 overflows and buy 0.12 mV once the M7 straps stand beside them, so the flow
now builds ``sram_m7`` (commit 54b1fe9).

Reading the congestion report of run4's global route located the placement's share: 530 of
the 1,025 estimated overflows are horizontal, over the far queue at x = 180 to 200 um and
y = 0 to 20 um, with ``far_rdata`` among the nets in the cells. The far port's pins were
placed in port-name order, which put the 512 read-data pins at y = 10.6 to 65.0 um, behind
the far queue, and the 512 write-data pins above it. Read data goes into the core, so each
of its wires had to cross the queue on M6, the only horizontal layer over the SRAMs; write
data comes out of the queue. Commit 54b1fe9 orders each tier's pins by data flow (write
channel first, next to its queue; read channel last), which puts the far read data at the
top of the east edge, facing the macro-free corridor. Its effect is judged in the next
``make signoff`` run (run5), not in this trial.
