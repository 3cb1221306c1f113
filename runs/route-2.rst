Run route-2: the new flow to the routed database, before any ECO
================================================================

Route-2 ran the flow of commit 33d9e7a on the RTL of f597ccd from an empty build folder in a
clean clone: ``make`` through detailed routing, 6 to 10 threads. The ECO stage was not yet
written, so the final stage ran by hand on the detailed route (``14_droute.odb`` copied to
``15_eco.odb``), followed by ``scripts/write_gds.py``, ``signoff run --record`` and the own
checks. It is not the ``make signoff`` run from a clean checkout that the sign-off verdict
needs.

What changed against route-1
----------------------------

- Synthesis keeps flop names and the copy read tracker has 23 entries: 99,416 cells
  synthesized (100,506 before), 23,662 flops (23,896).
- Every estimate reads the fitted RC, with the trunk clock value of 34.6 ohm/um.
- 1,384 port registers were pulled from up to 128.9 um to 45 um inside their pins.
- The 160 clock gates became 481 copies of at most 30 flops within 30 um.
- Repair keeps 20% slew and capacitance margin, and repairs slew and capacitance again
  after the tree.
- Global routing used a layer adjustment of 0.20.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
     - Time
   * - 10 dplace
     - 103,565
     - +8.8 (ideal clocks)
     - not timed
     - 316 overflows in the congestion estimate (235 on M6)
     - 473 s
   * - 11 cts
     - 106,014
     - -122.2
     - -89.9
     - ungated flops at 327.3 ps, gated at 319.4 ps; 228 gate delay buffers
     - 364 s
   * - 12 repair
     - 117,931
     - +8.9
     - -7.8
     - 11,781 hold buffers: 1,112 on scan inputs, 1,368 at SRAM inputs, 1,572 behind
       input ports, 7,729 in the core
     - 355 s
   * - 13 groute
     - 117,931
     - -278.5
     - -107.4
     - 0 overflow (30 rounds)
     - 1,451 s
   * - 14 droute
     - 117,931
     -
     -
     - 0 violations after 16 iterations, 23.2 GB
     - 3,648 s
   * - 16 final
     - 117,931
     - -411.0 (2,328 endpoints, 155.0 ns)
     - -106.8
     - 2,679 pins over the slew limit, 53 over capacitance
     - 185 s

What the routed database shows
------------------------------

The flow's own changes did what they were for. Every port register is within 60 um of its
pin (510 ports were over in route-1), global routing ended without overflow, and the tree
stage came out with 11,781 hold buffers (12,758 in route-1).

Setup on the routed wires is no better than route-1. The worst paths are long wires that
the placement estimate priced short and that no repair has seen since, as in route-1::

    Startpoint: u_far_port.skid_read_q$_SDFFE_PN0P_
    Endpoint: u_host.u_return.slice_data_q[288]$_DFF_P_
         33   24.2  117.7  244.2  795.0 v place19975/Y (BUFx2_ASAP7_75t_L)
          1   40.7  511.3  181.4 1124.2 ^ _104740_/Y (AOI21x1_ASAP7_75t_L)
          1   37.0  478.5  200.2 1497.7 ^ _109382_/Y (AO21x1_ASAP7_75t_L)
                                 -411.0   slack (VIOLATED)

That path crosses the die from the far port's skid on the east edge to the host return
slice on the west edge, and had 194.8 ps of slack after the tree. Pulling the far port's
registers to the east edge lengthened their wires into the core: the skid registers' own
outputs now carry up to 1.1 ns of slew, and 399 of the stage-margin misses are far port and
far queue endpoints. The repair that these wires need is the ECO on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup at SS, extracted
     - -400.4 ps, 867 endpoints
     - -411.0 ps, 2,328 endpoints
   * - Hold at FF, extracted
     - -135.2 ps
     - -106.8 ps
   * - Slew and capacitance misses
     - 1,816 and 14
     - 2,679 and 53
   * - Port registers over 60 um
     - 510
     - 0
   * - Clock insertion and flop skew at SS
     - 476.9 ps, 172.6 ps
     - 460.7 ps, 178.9 ps
   * - Stage margin misses (met after the tree, below -20 ps routed)
     - 617
     - 1,979
   * - Hold buffers
     - 12,758
     - 11,781

Not run or not checked
----------------------

The ECO stage (no repair on routed wires), ``make handoff``, the IR map of the new grid
(the grid is still route-1's) and ``make signoff`` in one piece. The figures rest on the
SRAMs' typical-only views, so slack through the SRAMs is an estimate.
