Batfish-PME runs
================

The table holds every run of the flow that decided something. Timing is at SS (0.63 V, 100 C) with 35 ps of
setup uncertainty and 5% OCV. Each figure names where it was taken: the flow's own report at a
stage (ideal clocks and placement parasitics up to trial-3, propagated clocks from cts-2 on), or
the sign-off's timing on extracted parasitics for runs that reached it. Overflow is the global
route estimate that the detailed-placement stage makes unless the row says otherwise. Area is
standard cells without the SRAMs (7,022 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS clk / reg_clk (ps)
     - TNS clk (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-1
     - working tree before the RTL's first commit
     - detailed placement
     - 130,595 (31,456 flops)
     - -278.8 / -499.8
     - not recorded
     - not run
     - 571
     - not run
     - 20,673
   * - trial-2
     - a5e3676 (copier FIFO), reset budgets
     - repair after global placement
     - 108,546 (24,408 flops)
     - +33.9 / +468.4
     - 0
     - not run
     - not run
     - not run
     - 16,692
   * - trial-3
     - 1eea3d9 (``COPY_OUTSTANDING`` 16)
     - detailed placement
     - 103,301 (23,648 flops)
     - +26.5 / +607.3
     - 0
     - not run
     - 944
     - not run
     - 15,970
   * - ci-254eeb2
     - 0857089 (frozen RTL), clean clone, CI's own run
     - global placement
     - 102,157 (23,896 flops)
     - +0.3 / +499.8
     - 0
     - not run
     - not run
     - not run
     - 16,018

   * - place-9ae7c17
     - 0857089, near pins between the queues, stitched chains
     - detailed placement
     - 103,250 (23,896 flops)
     - +26.5 / +455.3
     - 0
     - not run
     - 74
     - not run
     - 16,072
   * - cts-2
     - 0857089, flow at 64d6cc0 before gate balancing
     - hold repair, stopped at the buffer limit
     - not written
     - -39.8 before repair (propagated clocks)
     - not recorded
     - -105.3 at FF before repair; 23,105 buffers, then RSZ-0060
     - not run
     - not run
     - not written
   * - cts-3
     - 0857089, flow at 64d6cc0
     - repair after the clock tree
     - 120,422 (23,896 flops)
     - +24.8 (propagated clocks, SS)
     - 0
     - -2.1 at FF (12,758 hold buffers)
     - not run
     - not run
     - 18,014
   * - ci-4712d81
     - 0857089, clean clone, CI's own run (5 of 5 steps passed, about 18 minutes)
     - global placement, stitched chains
     - 101,949 (23,896 flops)
     - +13.4 / +458.7
     - 0
     - not run
     - not run
     - not run
     - 16,003
   * - route-1
     - 0857089, flows at 64d6cc0 (tree), dd6cadf (routing) and 9a26369 (final)
     - GDS, whole sign-off run
     - 120,422 (23,896 flops)
     - -400.4 (sign-off, SS, extracted)
     - -43,980
     - -135.2 at FF, 1,825 endpoints
     - 0 (global route)
     - 0 after detailed routing; sign-off DRC and LVS pass
     - 18,014
   * - cts-5
     - 0857089, placement of 40f3311, clock RC 59.8 ohm/um, 199 gates
     - clock tree, before repair
     - not written
     - -252.4 (propagated clocks, SS)
     - not recorded
     - -170.9 at FF before repair
     - not run
     - not run
     - not written
   * - cts-6 to cts-8
     - 0857089, gates hung in the register tree after the tree builder
     - clock tree, before repair
     - 105,603 (cts-8)
     - -270.2, -90.5, -97.7
     - not recorded
     - -404.2, -211.7, -401.3 at FF before repair
     - not run
     - not run
     - 16,616 (cts-8)
   * - cts-9
     - 0857089, flow of 40f3311 (483 gates, trunk clock RC 34.6 ohm/um)
     - repair after the tree; global route
     - 121,024 (23,896 flops)
     - -104.3 before repair, +16.6 after (SS)
     - not recorded
     - -0.3 at FF after repair (13,926 hold buffers)
     - 5 after 30 rounds at 0.25: global route failed
     - not run
     - 18,058
   * - copy-rate
     - RTL of 589aa43 and of f597ccd, Verilator 5.046 and 5.032 (3e7613e)
     - bench workload at ``COPY_OUTSTANDING`` 16 and 48
     - not applicable
     - 1000 lines per 1000 cycles at both depths
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - route-2
     - f597ccd, flow of 33d9e7a, clean clone
     - detailed route; final stage by hand (no ECO); signoff run cut off by a machine restart
     - 117,931 (23,662 flops)
     - -411.0 (SS, extracted)
     - -155,000
     - -106.8 at FF
     - 0 (global route, 30 rounds)
     - 0 after 16 iterations; sign-off routing, DRC and LVS pass
     - not recorded
   * - run3
     - f597ccd, flow of 00fbdee, clean clone, ``make signoff``
     - repair after the tree: detailed placement failed (DPL-0036) in the far port's column
     - 105,640 after the tree (23,662 flops)
     - -148.8 after the tree, before repair (SS)
     - not recorded
     - -87.8 at FF before repair
     - 1,548 (estimate after detailed placement)
     - not run
     - 16,844 after the tree
   * - tree-c1
     - f597ccd, run3's detailed placement, delay buffers bypassed
     - clock tree, global route of it (5 rounds, congestion allowed)
     - 105,378 after the tree
     - -101.5 after the tree, before repair (SS)
     - not recorded
     - -90.2 at FF before repair
     - about 4,500 (5 rounds)
     - not run
     - not recorded
   * - stall-1
     - f597ccd, run3's global placement, enable trees on the stall's cone
     - repair after the tree
     - not recorded
     - +6.5 (SS, propagated clocks)
     - 0
     - -2.2 at FF
     - 1,564 (estimate after detailed placement)
     - not run
     - not recorded
   * - run4
     - f597ccd, flow of a4cc32a (ECO limit of a374b5d), clean clone, ``make signoff``
     - detailed route, unfinished at hand-in (13,271 violations after the third pass)
     - 122,178 (23,662 flops)
     - +10.4 after the tree; -361.6 at global route (SS)
     - not recorded
     - -1.8 at FF after the tree; -222.3 at global route
     - 275 after 30 rounds of global route
     - not finished
     - 18,095 after the tree
   * - ci-e02d36a
     - f597ccd, clean clone of e02d36a, CI's own steps (5 of 5 passed, 35 minutes beside run4)
     - global placement with the stall's enable trees, stitched chains
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - grid-2
     - f597ccd, run4's placed database with its grid rebuilt as four variants
     - congestion estimate and drop estimate after detailed placement
     - 103,702
     - not timed
     - not timed
     - not timed
     - 902 (dense), 617 (route1), 651 (mesh), 722 (sram_m7)
     - not run
     - 16,155
   * - ci-54b1fe9
     - f597ccd, clean clone of 54b1fe9, CI's own steps at 4 threads (5 of 5 passed, 37 minutes beside run5)
     - global placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - run5
     - f597ccd, flow of 54b1fe9, clean clone, ``make signoff``
     - final database, GDS, hand-off views, sign-off (SIGNOFF FAIL) and own checks; release 1.0 was first marked on this build, and moved to run15
     - 118,311 (23,662 flops)
     - -196.5 at SS, sign-off's own timing (no ECO); -104.7 at global route
     - -37,440 (648 endpoints)
     - -78.8 at FF, -85.5 at SS (sign-off)
     - 97 in the estimate; 0 after global route
     - 0 (sign-off drc group passed)
     - 17,776
   * - tree-9
     - f597ccd, run5's placed database, gate delay buffers ahead of the clock pin
     - clock tree, before repair
     - not recorded
     - -108.1 at SS (run5's tree: -131.4)
     - not recorded
     - -87.0 at FF before repair
     - not run
     - not run
     - not recorded
   * - rc-3
     - f597ccd, run5's final database timed on the global route's estimate
     - layer RC check only
     - 118,311
     - not timed
     - not timed
     - not timed
     - 0 (global route again)
     - not run
     - 17,776
   * - run6
     - f597ccd, run5's build through detailed route, ECO of 940be4b
     - ECO repair; its route stalled at 821 violations and the run was stopped
     - 120,416 after the repair
     - +21.6 on the repair's estimate (-202.5 extracted before it)
     - 0.0 on the repair's estimate
     - +5.0 at FF on the repair's estimate
     - not run
     - 821 in the ECO route, 819 in the near port's register band
     - not recorded
   * - band-1
     - f597ccd, run5's power grid database, pulled port registers spread over 15 to 45 um, tree-9's clock change
     - global route
     - 119,305 (12,940 hold buffers)
     - -89.6 at SS at global route (run5: -104.7); -121.1 after the tree, before repair
     - not recorded
     - -56.0 at FF at global route (run5: -58.9)
     - 63 in the estimate (run5: 97); 0 after global route
     - not run
     - not recorded
   * - ci-2dacae7
     - f597ccd, clean clone of 2dacae7, ``bash .ci/run`` (8 threads; 5 of 5 steps passed in about 30 minutes)
     - global placement
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
   * - eco-3
     - f597ccd, run5's build through detailed route, ECO of 1abd16b (no slew margin)
     - ECO route, stopped in its seventh pass (443 violations) for memory
     - 119,991 after the repair
     - +21.9 on the repair's estimate
     - 0.0 on the repair's estimate
     - +5.0 at FF on the repair's estimate
     - not run
     - 443 after six passes of the ECO route
     - not recorded
   * - run7
     - f597ccd, flow of fe7ee06, clean clone, ``make signoff``
     - final database (ECO round dropped at its route budget), GDS, hand-off views, sign-off (SIGNOFF FAIL) and own checks
     - 117,185 (23,662 flops)
     - -41.4 at SS, sign-off's own timing (no ECO); -5.0 at global route
     - -206 (15 endpoints)
     - -36.0 at FF, -35.0 at SS (sign-off)
     - 78 in the estimate; 0 after global route
     - 0 (sign-off drc group passed)
     - 17,701
   * - tree-10
     - f597ccd, run7's detailed placement, tree with ``-no_obstruction_aware``
     - global route
     - 119,101
     - -15.2 at global route (run7: -5.0); -92.5 after the tree
     - not recorded
     - -38.9 at FF at global route (run7: -35.4)
     - 0 after global route
     - not run
     - 17,836
   * - hold-1
     - f597ccd, tree-10 with a 30 ps hold margin at the tree's repair
     - repair after the tree (stopped in global route)
     - 149,011 (42,876 hold buffers)
     - -29.9 after the repair
     - not recorded
     - -46.3 at FF after the repair
     - not run
     - not run
     - 20,017

   * - run8
     - f597ccd, clean clone of a09851b, ``make signoff``
     - whole flow, sign-off and own checks
     - 118,982 (12,893 hold buffers)
     - -123.8 at SS, 50 endpoints (sign-off; ECO round dropped)
     - -1,702 (sign-off)
     - -34.6 at FF, -28.2 at SS (sign-off)
     - 129 in the estimate; 0 after global route
     - 1 (M2 spacing, net20736)
     - 17,830
   * - grr-1
     - f597ccd, run8's global route, repair on its estimate
     - global route
     - 120,339 (1,357 added)
     - -11.3 at global route (before: -41.0)
     - not recorded
     - -5.2 at FF at global route (before: -49.8)
     - 0 after the repair's global route
     - not run
     - 17,943
   * - eco-accept
     - f597ccd, run8's dropped ECO round as routed
     - extraction and timing
     - 120,711 (1,729 added)
     - -10.9 at SS, 10 endpoints (flow's extraction)
     - not recorded
     - -7.6 at FF
     - not applicable
     - 1 (as its input)
     - not recorded
   * - run9
     - f597ccd, clean clone of 978542e, ``make signoff``, stopped at detailed routing
     - global route, with the repair on its estimate
     - 121,973 (15,649 hold buffers)
     - -565.7 at global route after its repair (before: -34.1)
     - not recorded
     - +4.9 at FF at global route (before: -87.8)
     - 0 after global route and after the repair's
     - not run
     - 18,076
   * - sel-1
     - f597ccd, run9's floorplan, planned trees on the skid select nets, 4 threads
     - global route, with the repair on its estimate
     - 119,952
     - -177.1 at global route (before the repair: -139.6); return slices +134.9 (run9 +34.6)
     - not recorded
     - +5.1 at FF at global route
     - 0 after global route and after the repair's
     - not run
     - 17,933

   * - run10
     - f597ccd, clean clone of bb5efbe, ``make signoff``
     - whole flow, sign-off and own checks
     - 117,985 (11,560 hold buffers)
     - -133.7 at SS, 306 endpoints (sign-off; ECO round dropped for DRT-1231)
     - -11,780 (sign-off)
     - -64.8 at FF, -53.1 at SS (sign-off)
     - 98 in the estimate; 0 after global route
     - 0
     - 17,777
   * - clk-1 to clk-3
     - f597ccd, run10's placement, leaf buffers re-hung after the tree, 2 threads
     - repair after the tree (clk-2, clk-3)
     - 120,081 (clk-2), 118,450 (clk-3)
     - -9.1 (clk-2), -3.9 (clk-3) after the repair
     - not recorded
     - -0.6 at FF after the repair; flop skew 91.9 to 71.8 (clk-2) and 77.9 ps (clk-3) on the estimate
     - not run
     - not run
     - 17,930 (clk-2)
   * - st-1
     - f597ccd, run10's floorplan, stall and select trees grouped by span, tree of clk-2, 6 threads
     - global route
     - 120,180 (13,655 hold buffers)
     - -33.7 at global route (run10 -91.1)
     - not recorded
     - -55.4 at FF at global route (run10 -69.8)
     - 81 in the estimate; 0 after global route
     - not run
     - 17,938

   * - run11
     - f597ccd, clean clone of 59d0bad, ``make signoff``
     - whole flow, sign-off and own checks
     - 118,522 (12,075 hold buffers)
     - -96.5 at SS, 181 endpoints (sign-off; ECO round dropped for DRT-1231)
     - -6,810 (sign-off)
     - -81.0 at FF, -80.4 at SS (sign-off)
     - 53 in the estimate; 0 after global route
     - 0
     - 17,815
   * - eco-se
     - f597ccd, run11's detailed route, ECO with padded cells, then with scan enable nets routed again
     - ECO routing (stopped)
     - 120,882 (2,360 added)
     - not routed
     - not recorded
     - not routed
     - not applicable
     - not run
     - not recorded
   * - eco-all
     - f597ccd, run11's detailed route, ECO of 8bca882 (whole block routed after DRT-1231), 10 threads
     - ECO kept (flow's timer on extracted wires)
     - 120,882 (2,360 added)
     - -71.8 at SS, 117 endpoints (run11's route -98.9)
     - -1,791 (run11's route -7,011)
     - -3.3 at FF, -5.2 at SS
     - not applicable
     - 0 (router)
     - 18,006
   * - gr-base
     - f597ccd, run11's repaired database, global route of ab66f7e, 2 threads
     - global route
     - 118,522
     - -77.0 at global route
     - not recorded
     - -68.2 at FF at global route
     - 0 after global route
     - not run
     - 17,815
   * - gr-res
     - f597ccd, as gr-base with the resistance-aware global route
     - global route
     - 118,522
     - -21.7 at global route
     - not recorded
     - -12.5 at FF at global route
     - 0 after global route
     - not run
     - 17,815
   * - run12
     - f597ccd, clean clone of 8bca882, ``make signoff``
     - whole flow, sign-off and own checks
     - 117,263 (9,875 hold buffers at the tree, 942 ECO cells)
     - -0.4 at SS, 1 endpoint (sign-off; ECO round kept)
     - -0.4 (sign-off)
     - -14.3 at FF, -21.0 at SS (sign-off)
     - 83 in the estimate; 0 after global route
     - 0
     - 17,740
   * - eco-2
     - f597ccd, run12's final ECO database, a second ECO round (3569ac4), 14 threads
     - ECO kept (flow's timer on extracted wires)
     - 117,354 (91 added)
     - -40.5 at SS, 3 endpoints (run12 -22.8 on the same timer)
     - -52.5
     - -1.9 at FF
     - not applicable
     - 0 (router)
     - not recorded
   * - ref
     - f597ccd, run12's final database, SDC read again after the SPEF (343cc56), 4 threads
     - timing only (flow's timer on extracted wires)
     - 117,263
     - -3.3 at SS, 1 endpoint (run12's log -22.8, sign-off -0.4)
     - not recorded
     - -14.7 at FF, -22.2 at SS (run12's log -6.4 at FF, sign-off -14.3)
     - not applicable
     - not applicable
     - 17,740
   * - run13
     - f597ccd, clean clone of 343cc56, ``make signoff``, 11 threads
     - whole flow, sign-off and own checks
     - 118,976 (11,857 hold buffers at the tree, 680 ECO cells in two rounds)
     - -4.6 at SS, 14 endpoints (sign-off; two ECO rounds kept)
     - -41.5 (sign-off)
     - met: +4.1 at FF, +12.2 at SS (sign-off)
     - 37 in the estimate; 0 after global route
     - 0
     - 17,864
   * - tree-drs
     - f597ccd, 343cc56 with planned trees on the DRS ready input's cone, 4 threads
     - global route
     - 118,551
     - -9.1 at global route (run13 +0.6)
     - not recorded
     - -14.5 at FF at global route
     - 0 after global route
     - not run
     - 17,829
   * - pb-1
     - f597ccd, 2505881 with port buffers moved to their pins, 4 threads
     - global route
     - 119,291 (12,645 hold buffers)
     - +0.4 at global route (run13 +0.6)
     - not recorded
     - -14.6 at FF at global route
     - 0 after global route
     - not run
     - 17,887
   * - clk-eco
     - f597ccd, run12's final database, the ECO's clock balance and slew drivers (a6f4845) without a route, 2 threads
     - ECO steps only, not routed
     - 117,263 and the steps' buffers
     - not applicable
     - not recorded
     - not applicable
     - not applicable
     - not run
     - not recorded

   * - run14
     - f597ccd, clean clone of 8c26bdb, ``make signoff``, 11 threads; ECO stopped twice and resumed in the same build on 04581e0 and d60e8a8; second ECO round stopped by hand
     - whole flow, sign-off and own checks (not a clean whole run)
     - 118,795 (11,543 hold buffers at the tree, 892 ECO cells in one round)
     - -11.8 at SS, 64 endpoints (sign-off; one ECO round kept)
     - -296.7 (sign-off)
     - -1.0 at FF, 1 endpoint (sign-off)
     - 72 in the estimate; 0 after global route
     - 0
     - 17,846
   * - split
     - f597ccd, run13's second-round ECO database, the ECO's slew drivers and split (af634d2) without a route, 4 threads
     - ECO steps only, not routed
     - run13's and 14 split buffers
     - not applicable
     - not recorded
     - not applicable
     - not applicable
     - not run
     - not recorded
   * - est
     - f597ccd, run13's second-round ECO database, the repair after the slew edits, 8 threads
     - ECO repair only, not routed
     - not recorded
     - not applicable
     - not recorded
     - not applicable
     - not applicable
     - not run
     - not recorded
   * - run15
     - f597ccd, clean clone of beeadc0, ``make signoff``, 11 threads
     - whole flow, sign-off (SIGNOFF FAIL on slew alone once the stale rows are removed) and own checks; release 1.0 (not signed off)
     - 118,842 (11,543 hold buffers at the tree, 939 ECO cells in two rounds)
     - +0.1 at SS, met (sign-off; two ECO rounds)
     - 0 (sign-off)
     - +2.7 at FF, met (sign-off)
     - 72 in the estimate; 0 after global route
     - 0
     - 17,852
   * - rst-1
     - f597ccd, run15's floorplan, a reset tree over every reset load, 4 threads
     - global route
     - 118,138 (11,538 hold buffers)
     - -13.3 at global route (run15 -16.2)
     - -202.4 at global route (run15 -134.5)
     - -16.0 at FF at global route
     - 60 in the estimate; 0 after global route
     - not run
     - 17,779
   * - rst-2
     - f597ccd, run15's floorplan, the reset tree of 7c3c675, 4 threads
     - global route
     - 118,108 (11,508 hold buffers)
     - -16.0 at global route (run15 -16.2)
     - -58.9 at global route
     - -16.0 at FF at global route
     - 87 in the estimate; 0 after global route
     - not run
     - 17,776
   * - se
     - f597ccd, run15's floorplan, the scan enable tree of 20eaece, 11 threads to the placement repair and 4 after
     - global route
     - 118,468 (11,466 hold buffers)
     - -19.5 at global route (run15 -16.2)
     - -288.4 at global route
     - -16.2 at FF at global route
     - 68 in the estimate; 0 after global route
     - not run
     - 17,794
   * - run16
     - f597ccd, clean clone of 20eaece, ``make signoff``, 11 threads
     - whole flow, sign-off (SIGNOFF FAIL: routing, drc, slack, electrical) and own checks; the ECO round was dropped at its routing budget
     - 118,468 (11,466 hold buffers at the tree, no ECO cells kept)
     - -45.6 at SS (sign-off, detailed route's wires)
     - -1,106.5 at the detailed route (flow's extraction)
     - -17.0 at FF (sign-off)
     - 68 in the estimate; 0 after global route
     - 0 by the router's count; 1 M4 spacing violation against VDD in the sign-off
     - 17,794
   * - run17
     - e748e01 (the four mends of 7786deb and 2e65dc8), clean clone, ``make signoff``, 11 threads
     - whole flow, sign-off (SIGNOFF FAIL on stale pending rows alone; slack, electrical, routing and drc pass with them removed) and own checks; release 1.1 (not signed off)
     - 121,133 (12,343 hold buffers at the tree, 614 ECO cells in three rounds)
     - +3.4 at SS, met (sign-off; three ECO rounds)
     - 0 (sign-off); -4,059.1 at the detailed route
     - +4.6 at FF, met (sign-off)
     - 50 in the estimate; 0 after global route
     - 0
     - 18,111
   * - run18
     - 5f5e617 (waiting-page mend), clean clone, ``make signoff``, 11 threads; the outline derived again from the netlist (``S`` 239.76 um, a 59,575 um2 bounding box, over the limit)
     - first ECO round, stopped to fix the outline
     - 121,520 at the repair after the tree (11,756 hold buffers)
     - -65.0 at the detailed route (flow's extraction)
     - -10,803.2 at the detailed route
     - -10.5 at FF at the detailed route
     - 186 in the estimate; 0 after global route
     - 0 by the router's count
     - 18,256 at the repair after the tree
   * - run19
     - 5f5e617 on the outline of RTL freeze (97b9373, 52.5% on the L), clean clone, ``make signoff``, 15 threads
     - second ECO round, stopped in its route (1 violation left)
     - 121,829 at the repair after the tree (12,319 hold buffers), 715 cells added in ECO round 1
     - -96.2 at the detailed route, -15.4 after ECO round 1 (flow's extraction)
     - -3,860.0 at the detailed route, -118.0 after ECO round 1
     - -14.0 at FF at the detailed route, -0.9 after ECO round 1
     - 104 in the estimate; 0 after global route
     - 0 by the router's count at the detailed route and after ECO round 1
     - 18,261 at the repair after the tree
   * - run20
     - 473c80b (both waiting-page mends, 196def3), clean clone, ``make final`` and ``make gds``, 12 threads; 54.4% of the kept outline
     - final stage; the build was lost with its machine (figures from the run's log)
     - 129,185 at the repair after the tree (13,954 hold buffers), 473 cells added in two ECO rounds
     - -41.5 at the detailed route, -14.1 after ECO round 2 (flow's extraction)
     - -1,471.5 at the detailed route, -45.6 after ECO round 2
     - -3.1 at FF at the detailed route, +3.0 after ECO round 2
     - 158 in the estimate; 0 after global route
     - 0 by the router's count at the detailed route and after both ECO rounds
     - not recorded
   * - run21
     - 5044689 (run20's content), clean clone, ``make final`` and ``make gds``, 12 threads
     - GDS; the ECO round stopped in its setup repair on GRT-0703, so the final database is the detailed route
     - 129,185 (13,954 hold buffers at the tree, no ECO cells)
     - -9.5 at global route, -50.0 at the detailed route and in the final database (flow's extraction)
     - -2,256.4 at the detailed route
     - -4.1 at FF at global route, -6.4 at the detailed route
     - 158 in the estimate; 0 after global route
     - 0 by the router's count
     - 19,347.3
   * - eco-split
     - 3113433 (split buffers on SRAMs sent to their driver), the ECO on a copy of run21's build, 12 threads
     - ECO round 1 repair; stopped on GRT-0703 as run21's
     - not written
     - not repaired
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not written
   * - run22
     - 471f8d6 (ECO setup repair without buffer removal, 50-minute stage), the ECO, final stage and GDS on a copy of run21's build up to its detailed route, 12 threads; ``bash scripts/run_signoff.sh 15`` on it
     - whole flow from run21's detailed route, sign-off (SIGNOFF FAIL on slack and electrical alone) and own checks (clock trees, four-state and layer RC correlation failed)
     - 129,653 (13,954 hold buffers at the tree, 468 ECO cells in one round)
     - -18.1 after ECO round 1 (flow's extraction), -20.2 at SS (sign-off)
     - -72.0 after ECO round 1
     - -1.1 at FF after ECO round 1, -1.2 at FF (sign-off)
     - as run21
     - 0 by the router's count; routing and drc groups passed
     - 19,447.4

Each run that decided something has a record beside this table: ``trial-1.rst``,
``trial-3.rst`` (which also covers trial-2), ``place-9ae7c17.rst``, ``cts-1.rst`` (runs cts-1
to cts-3), ``route-1.rst``, ``cts-5.rst`` (runs cts-5 to cts-9), ``copy-rate.rst``, ``route-2.rst``, ``run3.rst`` (which also holds the power grid trials on its placement), ``tree-trials.rst`` (tree-c1 and stall-1), ``run4.rst``, ``grid-2.rst``, ``run5.rst``, ``tree-9.rst``, ``rc-3.rst``, ``run6.rst``, ``band-1.rst``, ``eco-3.rst``, ``run7.rst`` (which also covers hold-1), ``tree-10.rst``, ``run8.rst`` (which also covers grr-1 and eco-accept), ``run9.rst`` (which also covers sel-1), ``run10.rst`` (which also covers clk-1 to clk-3 and st-1), ``run11.rst`` (which also covers eco-se), ``eco-all.rst`` (which also covers gr-base and gr-res), ``run12.rst`` (which also covers eco-2), ``ref.rst``, ``run13.rst`` (which also covers tree-drs, pb-1 and clk-eco), ``run14.rst`` (which also covers split and est), ``run15.rst`` (which also covers rst-1 and rst-2), ``run16.rst`` (which also covers se), ``run17.rst``, ``run18.rst``, ``run19.rst``, ``run20.rst``, ``run21.rst`` and ``run22.rst`` (which also covers eco-split). From cts-2 on, timing is with propagated clocks at SS for
setup and FF for hold; route-1's figures are the sign-off's own, on extracted parasitics.
