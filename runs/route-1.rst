Run route-1: first routed database and the first whole sign-off run
===================================================================

This run took the repaired tree of run cts-3 (flow at 64d6cc0) through global routing and
detailed routing (flow at dd6cadf) to the filled final database (flow at 9a26369), streamed
the GDS and ran ``signoff run`` on every check group in both modes. It is the first pass, so
no repair followed the global route; the point was to see every class of miss.

Global and detailed routing
---------------------------

Global routing on M2 to M7 (clocks from M4, adjustment 0.25) converged after 22 rounds with
no overflow, in 864 s. Its parasitics showed what the placement estimate had hidden::

    FLOW 13_groute setup worst slack at SS: -233.7 ps, hold at FF: -143.2 ps, hold at SS: -119.7 ps

A first attempt repaired on those parasitics with incremental routing. Every buffer that the
hold repair inserted reran FastRoute over the whole design (``RepairHold::makeHoldDelay`` to
``GlobalRouter::updateDirtyRoutes`` in a stack sample), and the first pass of 2,875 endpoints
had not ended after an hour, so the stage now routes and reports only.

Detailed routing ran on 8 threads for 58.5 minutes with a peak of 22.1 GB, and ended clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 44,801
     - 6,661
     - 4,760
     - 179
     - 12
     - 3
     - 3
     - 0

Wire length is 1,310,111 um (M2 200,487, M3 414,942, M4 279,724, M5 211,023, M6 156,962,
M7 46,971) with 1,440,753 vias. The final stage first stopped in ``filler_placement``
(``DPL-0050 No fillers found for SLVTN``), since the kit's filler list holds LVT cells only;
it now takes fillers of every threshold voltage.

Sign-off
--------

The run took 51 minutes with ``-j 8`` and ended::

    SIGNOFF FAIL batfish_pme (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, DRC, LVS, equivalence to the synthesized netlist, the bench on both netlists
(``gatesim``), structure, crossings, the grid, placement, macros, power, sdc, constrained and
exceptions pass. The pending list was written after the run had started, so the verdict is
FAIL rather than OPEN; every item that failed now has a row in ``signoff/pending``. Its
figures are in ``runs/signoff.csv`` (written with ``--record``).

Other misses, from the report::

    fail drop/VDD: 6.8523 % (at most 3), 48 mV at u_far_queue.gen_data[5].u_data_ram.u_macro (184.756, 53.664)
    fail drop/VSS: 5.6563 % (at most 3), 39.6 mV at u_far_queue.gen_data[5].u_data_ram.u_macro (184.756, 53.28)
    fail port_skew/func/SS/clk: 0.077968 ns (at most 0.0588), u_pipeline.s3_data_q[39]$_DFF_P_/CLK at 0.4138, mean 0.3359;
        102 of 7226 port registers over
    fail slew/func/TT: 390.14 ps (at most 60), u_pipeline.s3_data_q[125]$_DFF_P_/CLK; 69 of 23896 pins over
    fail registers: 6768 of 23275 registers' next states differ from the RTL ...
    note: 1335 registers of the RTL have no partner: u_copier.fifo_older_q[8][15], u_near_queue.bucket_index_q[63][6], ...

Timing on the sign-off's own extraction, in agreement with the flow's extraction to 0.1 ps::

    fail setup/func/SS: -0.40039 ns, u_copy_reads.outstanding_q[4]$_SDFF_PN0_/QN to
        u_far_queue.gen_slice.gen_slice_data[3].slice_data_q[13]$_DFF_P_/D; 867 of 49756 endpoints miss, by 43.98 ns in all
    fail output_setup/func/SS: -0.043102 ns, u_pipeline.s3_data_q[39]$_DFF_P_/QN to scan_out[1]
    fail hold/func/FF: -0.13523 ns, u_near_queue.gen_data[6].input_data_q[52]$_DFF_P_/QN to
        u_pipeline.s3_data_q[114]$_DFF_P_/SI; 1825 of 49756 endpoints miss, by 40.61 ns in all
    fail slew/func/SS: 1816 pins over; worst place17787/A 1.206 ns (at most 0.32)
    fail capacitance/func/SS: 14 pins over; worst u_pipeline.s3_data_q[39]$_DFF_P_/QN 53.97 fF (at most 46.08)

Worst paths per mode, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup (SS)
     - Worst hold (FF)
   * - ``func``
     - -400.4 ps, ``u_copy_reads.outstanding_q[4]`` to a far queue slice register
     - -135.2 ps, ``u_near_queue.gen_data[6].input_data_q[52]`` to ``u_pipeline.s3_data_q[114]/SI``
   * - ``shift``
     - +1,650.7 ps, ``rst_n`` to ``host_req_ready``
     - -135.3 ps, the same shift path

The worst setup path is the copier's stall (``u_copy_reads.outstanding_q``) to the far queue's
slice registers: an ``OAI21x1`` drives 50 fF of wire with a 656 ps slew, because no repair ran
on routed wires. The worst hold path is a shift path into a gated subtree whose leaf wire to
one flop has 423 ps of slew: the flops of one 64-bit slice spread along the datapath, and the
tree was estimated with M5's 19 ohm/um while the routed clock nets fit 60 ohm/um.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (``make floorplan-check`` on the final database)
     - pass: 52.1% utilization of netlist cells and SRAMs on the L (58.6% with the flow's
       cells), every pin edge, 16 chains of one clock each
   * - scan shift (``make scan-shift`` on ``15_final.v``)
     - pass: 16 chains, 23,896 flops; 1,710 cycles in 496 s of Icarus
   * - stage margins (``make stage-margins``)
     - fail: 617 endpoints that met timing after the tree miss by more than 20 ps; from the
       tree to routing the median endpoint lost 13.1 ps, the 95th percentile 146.8 ps and the
       worst 647.4 ps
   * - layer RC fit (``make layer-rc``)
     - fitted on 118,894 signal nets: 33.85 ohm/um and 0.191 fF/um for signals, 59.8 ohm/um
       and 0.180 fF/um for clock nets; resistance within 0.11% at the 95th percentile on nets
       over 20 um, capacitance within 30.4%
   * - layer RC correlation (``make rc-correlation``)
     - fail: median error 37.6%, 95th percentile 100% on 14,201 nets over 20 um (signal nets
       alone 35.0% and 89.7%; the 785 clock nets read 100% because the placement estimate
       leaves ideal clock nets out, which the check must still handle)
   * - clock trees (``make clock-trees``)
     - fail on extracted wires at SS: ``clk`` flops 304.3 to 476.9 ps (mean 335.9, spread 172.6
       ps against 80, insertion 476.9 ps against 400), SRAMs 293.2 to 361.6 ps, port registers
       309.5 to 409.8 ps; ``reg_clk`` flops 319.3 to 331.6 ps; the two means 9.7 ps apart
   * - port registers (``make port-registers``)
     - fail: 510 ports registered more than 60 um from their pin (host 194, near 83, far
       233), worst 114.9 um at ``near_araddr[6]``

What follows
------------

The misses share two causes. Repair never saw routed wires, and the clock tree was built for
wires three times faster than the routed ones. The next run builds the tree with the fitted
layer RC (``flow/batfish_pme/layer_rc.tcl``), and repairs slew, setup and hold on the routed
database in an ECO stage with the sign-off's parasitics.
