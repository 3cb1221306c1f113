Run run15: make signoff on a clean clone of beeadc0, two ECO rounds
===================================================================

Run15 is ``make signoff`` (``bash scripts/run_signoff.sh 11``) from a clean clone of commit
beeadc0 with an empty build folder and 11 threads, started at 22:13 and left to run to its
end. It is the first whole run of the ECO as run14 ended it: the slew drivers and split steps,
the SPEF read again after the round's edits, and a route of the whole block after DRT-1231
with the detailed route stage's 64 passes. The flow and RTL are otherwise run14's (RTL of
f597ccd, layer RC fit of run13).

Stages 1 to 14 gave run14's figures to the tenth of a ps (the same code, thread count and
inputs). The ECO's first round differs from run14's, because run14's round was routed after two
stopped attempts in a resumed build, and run15's after one.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
     - Time
   * - 10 dplace
     - +20.7
     - not timed
     - overflow estimate 72
     - 375 s
   * - 11 cts
     - -126.7
     - -74.9
     -
     - 371 s
   * - 12 repair
     - -3.0
     - +1.4
     - 11,543 hold buffers: 1,199 shift, 895 SRAM, 1,606 port, 7,843 core
     - 401 s
   * - 13 groute
     - -16.2
     - -16.2
     - no overflow
     - 675 s
   * - 14 droute
     - -36.3 (149 endpoints, TNS -2,618.8), extracted
     - -23.2 (265 endpoints with SS)
     - 0 violations, 442 slew pins
     - 3,177 s, 23.2 GB
   * - 15 eco, round 1
     - -23.1 (78 endpoints, TNS -1,079.8)
     - -3.3 (2 endpoints)
     - drivers step: 200 nets, 104 buffers made ``BUFx12f``, 43 logic cells stronger; split
       step: 87 of 89 nets; repair to 892 cells added, 158 resized (2,007 nets); first
       attempt DRT-1231 after 16 minutes, the second routed the whole block clean in 42
       minutes; 51 slew pins
     - 67 minutes
   * - 15 eco, round 2
     - -0.6 (1 endpoint, ``host_drs_data[211]``)
     - +2.6
     - drivers step: 16 nets, 9 buffers made ``BUFx12f``; split step: 6 of 7 nets; repair to
       47 cells added, 11 resized (118 nets); first attempt DRT-1231 after 6 minutes, the
       second routed the whole block clean in 44 minutes; 22 slew pins
     - 58 minutes
   * - 16 final
     - -0.6
     - +2.6
     - 118,842 cells, 17,851.5 um2; fill and GDS
     - 310 s

The two rounds took 126 minutes, over the stage's 100, so no third round ran. Each round's
first routing attempt stopped on DRT-1231 at a flop pin that the round had not touched::

    [ERROR DRT-1231] Pin u_host.gen_rwd_data\[0\].u_data.gen_slice\[2\].slice_q\[6\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_far_port.gen_skid\[0\].gen_data\[5\].data_q\[9\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_pipeline.s3_data_q\[73\]$_DFF_P_/SE does not have access point

so both rounds routed the whole block again, and the second round's 118 changed nets cost as
much routing time as the first round's 2,007. The remap register behind the reset chain stands
at +3.1 ps on the final database (``u_remap.way1_migrating_q[223]``), the fifth worst
endpoint.

Sign-off
--------

``signoff run --record`` in both modes, 11 jobs, on the final database (02:07 to 02:53)::

    SIGNOFF FAIL batfish_pme (not signed off): 26 passed; failed: slack; open: electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

- slack failed only on its two pending rows, setup and hold, under which nothing failed any
  more. Setup is met at every corner in both modes: +0.1 ps at SS in ``func``
  (``host_drs_ready`` to ``host_drs_data[211]``), +5.03 ns at SS in ``shift`` (10 ns clocks). Hold is met at
  every corner: +2.7 ps at FF in both modes (``u_copier.buffer_data[198]`` to the scan input
  of ``u_host.u_return.slice_data_q[40]``). Output paths: +141.6 ps setup (``rst_n`` to
  ``host_rwd_ready``) and +39.0 ps hold.
- electrical: 19 slew pins at SS, 6 at TT, 6 at FF (run14 17, 1, 0), worst 0.342 ns at FF.
  All but three of the listed pins are scan enable pins of the near port's skid registers in
  the read-data strip, which stays 95% full. Capacitance and fanout met.
- clocks passed: port skew 42.3 ps against 58.8 ps, clock slew 32.4 ps at TT.
- IR drop 2.25% (15.8 mV) on VDD and 1.95% on VSS, workload power 204.4 mW at TT, DRC, LVS,
  equivalence, mutants (two survivors in each set, as before), coverage and routing passed.

With the two rows removed (the pending list of this commit), ``signoff run --only
slack,electrical`` on run15's build reads:

    PASS  slack        36 of 36 items passed
    OPEN  electrical   7 of 13 items passed
    SIGNOFF PARTIAL batfish_pme (not signed off): 1 passed; open: electrical

so every remaining miss stands on the pending list.

Own checks: floorplan, scan shift (and its failing case), four-state (and its failing case),
port registers, clock trees and stage margins passed; layer RC correlation failed.

- Clock trees: ``clk`` flops 272.7 to 352.0 ps at SS on extracted wires (79.2 ps against 80),
  SRAMs 273.6 to 304.0 ps, port registers 287.5 to 350.1 ps; ``reg_clk`` flops 299.6 to 314.0
  ps.
- Stage margins: no endpoint that met setup after the tree's repair misses by more than 20
  ps on the final database; 62 did on the detailed route before the ECO. Median loss 0.2 ps,
  95th percentile 34.3 ps, worst 176.8 ps on the final database.
- Layer RC correlation: median 32.1%, 95th percentile 87.6% on 16,688 nets (signal 31.1% and
  87.6% on 15,903, clock 57.8% and 89.1% on 785).
- Port registers' clock arrival (from the clock trees check): ``clk`` 4,791 registers, mean
  310.9 ps at SS and 191.0 ps at FF (176.0 to 211.0 ps); ``reg_clk`` 34 registers, mean
  310.8 ps at SS and 188.7 ps at FF (187.0 to 190.8 ps). ``clk`` flops at FF 170.0 to 212.5
  ps (figures only; the limits apply at SS).
- Hand-off views (the views step of ``make signoff``): the LEF reads back with 3,543 pins and
  the notch clear, and the Liberty of each corner has 1,750 setup, 1,750 hold and 1,779 clock
  arcs, with 13 ports without arcs.

Cell counts from the stage logs: 91,345 after scan (SLVT 5.2%), 52.1% utilization on the L
at the floorplan, 103,913 after the placement repair and 118,842 in the final database (SLVT
4.2%).

A layer RC fit on run15's final database (``scripts/fit_layer_rc.tcl`` to a scratch file, not
committed) lies within 1.70% of run13's fit on every layer and via value (M7 capacitance the
most), and its clock wire resistance 2.47% lower. Run13's fit, which agreed with run12's
within 2%, stays the flow's, so that the next run differs from run15 by the reset tree alone.

.. list-table:: Before and after, sign-off figures (own checks for the last three rows)
   :header-rows: 1

   * - Figure
     - run13 (343cc56)
     - run14 (not clean)
     - run15 (beeadc0)
   * - Setup at SS
     - -4.6 ps (14 endpoints)
     - -11.8 ps (64)
     - +0.1 ps (met)
   * - Hold at FF
     - +4.1 ps
     - -1.0 ps (1 endpoint)
     - +2.7 ps
   * - Slew pins at SS, TT, FF
     - 87, 41, 55
     - 17, 1, 0
     - 19, 6, 6
   * - Port skew at SS
     - 33.7 ps
     - 42.2 ps
     - 42.3 ps
   * - clk flop spread, insertion
     - 62.2 ps, 339.7 ps
     - 77.6 ps, 350.5 ps
     - 79.2 ps, 352.0 ps
   * - Stage margin misses (before the ECO)
     - 0 (146)
     - 0 (62)
     - 0 (62)
   * - RC correlation, median and p95
     - 31.9%, 87.3%
     - 31.7%, 87.6%
     - 32.1%, 87.6%

Release run
-----------

``signoff run signoff/batfish_pme.toml --release`` ran on the same build from 02:57 to 03:47
with 8 jobs, after the sign-off run and with the pending list that removes the setup and hold
rows (a release run excuses no pending row)::

    SIGNOFF FAIL batfish_pme (not signed off): 28 passed; failed: electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

Electrical failed on the same 19 slew pins at SS (6 at TT and FF) in both modes. Release 1.0
is moved to beeadc0 as run15 built it.

What run15 decides: with two ECO rounds the head's flow meets setup and hold at every corner
in both modes from a clean checkout, and the block is missed only by 19 slew pins and the
layer RC correlation. Setup is met by 0.1 ps, and the reset chain into ``u_remap`` stands at
+3.1 ps on the flow's timer, so the margin is thin; the reset tree (trials below, commit
7c3c675) is written for it but has not been through a whole run. Each ECO round still routes
the whole block after DRT-1231 (42 and 44 minutes), and the clock tree's flop spread, 79.2 ps
against 80, has almost no room left.

Trials rst-1 and rst-2: a planned tree for the core reset
---------------------------------------------------------

Run14's worst setup path at sign-off ran from ``rst_n`` through a chain of eight buffers that
the placement repair had built. Both trials start from run15's floorplan database (stages 1 to
7 copied with their stamps into a clone of the head of main), run global placement with a
reset tree, and go on to global route with 4 threads, beside run15's own stages. Run15 (11
threads, no reset tree) is the reference; its stages 12 and 13 gave the same figures as
run14's.

Rst-1 puts every load of the port buffer's output net on a tree built by the stall's procedure
(groups of at most 12 pins within 30 um, a ``BUFx4`` at each centroid, span doubled at each
level)::

    FLOW place: reset tree 0 from rst_n on net1733, 1617 pins, 227/42/11/2 buffers by level

The remap registers gained some 400 ps, but the few gates that take the port readies and
valids low in the cycle of the reset now sat four tree levels from the port, and the host
outputs, which have no clock latency to spend (200 ps input delay, 530 ps output delay), fell
from +116.8 to +68.3 ps. Rst-2 (commit 7c3c675) moves the loads that reach an output port
within four cells onto a second buffer beside the port buffer, off the tree::

    FLOW place: reset tree 0 from rst_n on net1733, 1613 pins, 223/43/12/3 buffers by level; 4 pins toward output ports on reset_direct_0_net

.. list-table:: At global route (the flow's estimate, SS for setup, FF for hold)
   :header-rows: 1

   * - Figure
     - run15 (no tree)
     - rst-1
     - rst-2
   * - Worst setup
     - -16.2 ps
     - -13.3 ps
     - -16.0 ps
   * - Endpoints below zero, TNS
     - 30, -134.5 ps
     - 45, -202.4 ps
     - 19, -58.9 ps
   * - Worst remap valid or migrating register
     - +2.8 ps
     - +420.1 ps
     - +401.2 ps
   * - Worst host ready or valid output
     - +116.8 ps
     - +68.3 ps
     - +151.9 ps
   * - Hold at FF, hold buffers
     - -16.2 ps, 11,543
     - -16.0 ps, 11,538
     - -16.0 ps, 11,508
   * - Overflow
     - none
     - none
     - none

The worst setup endpoint stays where run15 has it, on the stage gate enables and the far
write data. The trials ran with 4 threads and run15 with 11, and the placement after the tree
is not identical, so differences of a few ps between the columns are not the tree's. Rst-2's
global placement passed the floorplan check and ``signoff run --early``. Neither trial was
routed: the reset tree has not been through a detailed route or a sign-off.
