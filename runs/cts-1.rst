Runs cts-1 to cts-3: clock trees and hold repair
===============================================

These runs built the first clock trees on the placed database of commit 9ae7c17 (stitched
chains, near pins between the queues) and repaired setup and hold on them, with SS and FF
loaded together, placement parasitics and propagated clocks.

cts-1: the stock tree with the SRAMs on the flops' nets
-------------------------------------------------------

The SRAM clock pins were first hung straight on the input net of the nearest leaf buffer.
Eight SRAM pins of 25 fF each ended on one level-6 net, which then carried 269.6 fF::

    20  269.6   31.4   27.0  229.0 ^ clkbuf_6_37__f_clk_regs/Y (BUFx16f_ASAP7_75t_L)
    19   15.1   37.9  390.5  619.5 ^ clkbuf_leaf_793_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                                  -431.1   slack (VIOLATED)   (hold at FF)

The functional SDC's ``scan_en`` input, freed by the flow with an input delay of 0 ps, was
also timed against the propagated clock at every SE pin, so 45,575 endpoints showed hold
misses. Each SRAM now gets a ``BUFx16f`` of its own at its clock pins, and the stages after
the tree take the freed test inputs out of timing with a false path, since the tester holds
them still around the capture edge. Clock wires are estimated with M5's RC from the tree on,
because they route on M4 and above.

cts-2: gated subtrees early, and the hold repair that ran out of buffers
-----------------------------------------------------------------------

The tree builder balanced the 160 clock gates against the ungated flops only roughly: at SS
the gated flops spread from 243 to 360 ps (5th percentile 270 ps) while the ungated ones sat
at 302 to 370 ps, and the SRAMs, hung one level above the leaves, came 40 ps late. Worst hold
at FF was -105.3 ps with 8,494 endpoints failing. Repair with a 15 ps hold margin stopped::

    [INFO RSZ-0046] Found 22543 endpoints with hold violations.
        final |       0 |   23105 |            0 |    +6.9% | -87.610 | -21663.635 | near_awaddr[27]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 23105 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

cts-3: balanced gates, chains by leaf
-------------------------------------

Three changes followed. Each clock gate whose flops are early on average gets ``BUFx4`` delay
buffers after it (111 behind 74 gates, then 29 more), the SRAM buffers hang two levels above
the nearest ungated leaf, and the chains are regrouped by clock leaf once the tree exists, so
that neighbours in a chain share a leaf. The hold margin went down to 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - cts-2
     - cts-3
   * - ungated flop latency, min / median / max (ps)
     - 302 / 320 / 370
     - 302 / 320 / 368
   * - gated flop latency, min / median / max (ps)
     - 244 / 319 / 360
     - 310 / 332 / 360
   * - SRAM clock latency, min / median / max (ps)
     - 347 / 360 / 405
     - 294 / 302 / 328
   * - endpoints with hold below 5 ps (margin) before repair
     - 22,543 (at 15 ps)
     - 6,262
   * - hold buffers
     - 23,105, stopped
     - 12,758
   * - cells after repair
     - not written
     - 120,422
   * - worst setup at SS / hold at FF after repair (ps)
     - not written
     - +24.8 / -2.1

Of the 6,262 endpoints of cts-3, about 2,600 are port input registers: their inputs count
from the register nearest the mean clock arrival with a minimum delay of 0 ps, so any port
register clocked later than the mean needs delay on its input. About 950 are SRAM inputs and
the rest shift paths where a chain changes leaf.

The clock tree check (``make clock-trees`` on ``12_repair.odb``) reads at SS: ``clk`` flops
318.0 to 434.5 ps (mean 346.6, spread 116.5 ps), SRAMs 315.7 to 379.7 ps, port registers
326.2 to 422.5 ps, ``reg_clk`` flops 321.9 to 341.3 ps, and the two trees' means 12.2 ps apart.
Its own limits of 400 ps insertion and 80 ps spread are missed.

cts-4: the kit's clock wire RC in place of M5's
-----------------------------------------------

Global routing of cts-3 (run route-1) showed far worse clock arrival than the M5 estimate, so
the tree was built once more with the kit's own clock wire RC (51 ohm/um) in a scratch build.
The tree came out longer and the global route no better:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-3 (M5)
     - cts-4 (kit)
   * - mean ``clk`` latency at SS after the tree (ps)
     - 317
     - 420
   * - delay buffers behind clock gates
     - 140
     - 330
   * - cells after repair
     - 120,422
     - 126,592
   * - worst setup at SS / hold at FF after repair, placement parasitics (ps)
     - +24.8 / -2.1
     - +2.9 / -8.1
   * - the same on global-route parasitics (ps)
     - -233.7 / -143.2
     - -215.3 / -231.5

cts-3 went on to detailed routing. The cause that both share is the gated subtrees: a clock
gate drives 64 flops of one 64-bit slice, and those flops sit wherever their datapath puts
them, so the subtree's leaf wires are long whatever the estimate.

Not checked here: anything on routed wires.
