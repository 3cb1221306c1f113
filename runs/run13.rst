Run run13: make signoff with port budgets from each stage's own wires and two ECO rounds
========================================================================================

Run13 is ``make signoff`` (``bash scripts/run_signoff.sh 11``) from a clean clone of commit
343cc56 with an empty build folder, 11 threads, started at 09:12 and ended at 12:58 (3 h 46
min; trials tree-drs and pb-1 ran beside it with four threads up to global route). Against
run12 the flow reads the SDC again once each stage has its parasitics, so that port budgets
count from the register nearest the mean clock arrival on that stage's wires (trial ref,
``runs/ref.rst``), and the ECO allows a second round while the rounds so far took less than
70 minutes. The flow reads run12's layer RC fit. The RTL is f597ccd's.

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
     - +16.7 (run12 +25.9)
     - not timed
     - overflow estimate 37
     - 285 s
   * - 11 cts
     - -130.8
     - -78.2
     - 2 leaf buffers moved, 3 branches copied, 136 + 6 gate delay buffers
     - 323 s
   * - 12 repair
     - +10.6 (run12 +21.2)
     - +1.2
     - 11,857 hold buffers (run12 9,875): 1,212 shift, 1,090 SRAM, 1,656 port, 7,899 core
     - 332 s
   * - 13 groute
     - +0.6 (run12 +4.5)
     - -14.5 (run12 -9.6)
     - no overflow
     - 552 s
   * - 14 droute
     - -73.3 (173 endpoints), extracted
     - -15.7 (192 endpoints with SS)
     - 0 violations, 389 slew pins
     - 2,381 s, 23.1 GB
   * - 15 eco, round 1
     - -15.1 (64 endpoints)
     - +0.9
     - repair added 610 cells and resized 16 (1,255 nets); the first attempt stopped on
       DRT-1231 after 4 minutes, the second routed the whole block clean; 119 slew pins;
       50 minutes
     -
   * - 15 eco, round 2
     - -8.7 (17 endpoints)
     - +2.8
     - repair added 70 cells and resized 1 (142 nets); the first attempt again stopped on
       DRT-1231, the second routed the whole block clean; 119 slew pins; 45 minutes
     - 5,921 s for the stage, 21.8 GB
   * - 16 final
     - -8.7
     - +2.8
     - 118,976 cells, 17,864.4 um2; fill and GDS
     - 247 s

Each stage from the tree on logs the registers that its port budgets count from, for
example::

    FLOW port budgets of clk from u_host.u_return.slice_data_q[81]$_DFF_P_/CLK
    FLOW port budgets of reg_clk from command_slot[5]$_SDFFE_PN0P_/CLK

The global route's worst setup and the detailed route's 173 misses are the near port's skid
select into the copier's buffer data (``u_copier.buffer_data[540]``: +45.6 ps after the
tree's repair, +2.6 at global route, -73.3 on the detailed route, +3.5 after the ECO). Both
ECO rounds stopped on DRT-1231 at an untouched flop's scan enable pin::

    [ERROR DRT-1231] Pin u_pipeline.s3_data_q\[58\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_far_port.gen_skid\[0\].gen_data\[5\].data_q\[11\]$_DFF_P_/SE does not have access point

so each round routed the whole block again on its guides. The second round therefore did
not route incrementally as trial eco-2 had, and its route made as many new slew misses as it
mended (119 slew pins after each round).

Sign-off
--------

``signoff run --record`` in both modes, 11 jobs::

    SIGNOFF FAIL batfish_pme (not signed off): 26 passed; failed: slack; open: electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The slack group failed only on the pending list itself: hold met at every corner, so the
pending row for hold had nothing under it ("nothing fails under the pending row
batfish_pme:slack:hold/*: remove the row"). Setup missed under its pending row.

- slack: setup -4.6 ps at SS in ``func``, 14 of 49,611 endpoints, 41.5 ps in all, from
  ``far_wready`` into the far port's write data registers (``far_wdata[22]`` worst). The
  input has a hold buffer (27 ps), two gates, and then one ``BUFx10`` (80 fF) that drives the
  119 enables of the write data registers; the ``AND2`` behind it takes 167 ps on its wire.
  This is the DRS ready input's pattern of run12 on another ready input. TT and FF meet setup
  by +101.9 and +157.3 ps; shift meets setup. Hold: +12.2 ps at SS, +10.5 ps at TT, +4.1 ps
  at FF, in both modes (run12 -21.0, -12.8 and -14.3 ps).
- electrical: 87 slew pins at SS, 41 at TT and 55 at FF, worst 0.553 ns at
  ``u_pipeline.s3_data_q[76]$_DFF_P_/D`` (run12 152 at SS).
- clocks: passed, port skew 33.7 ps against 58.8 ps (run12 50.0), clock slew 33.8 ps.
- IR drop 2.25% (15.8 mV), workload power 204.5 mW at TT (165.4 mW in the SRAMs' typical
  views), DRC, LVS, equivalence, mutants (28 of 30, 18 of 20) and coverage passed.

Slack and electrical again: with the hold row removed (commit 0daebe2), ``signoff run
--only slack,electrical -j 8 --out build/signoff/slack`` on run13's build gave::

    OPEN  slack        35 of 36 items passed, 328 s
            fail setup/func/SS: -0.004643 ns (at least 0), far_wready to far_wdata[22]$_DFFE_PP_/D;
            14 of 49611 endpoints miss, by 0.04151 ns in all [open: ...]
    SIGNOFF PARTIAL batfish_pme (not signed off): 0 passed; open: slack, electrical; not run: ...

so with the pending list of 0daebe2 every miss of run13 is on it; the whole verdict of a run
of that list would be SIGNOFF OPEN, which no whole run has yet shown.

Own checks: floorplan, scan shift (and its failing case), four-state (and its failing case)
and port registers passed. Clock trees passed for the first time: ``clk`` flops 277.5 to
339.7 ps at SS on extracted wires (62.2 ps against 80; run12 88.0), SRAMs 272.6 to 303.8 ps,
port registers 284.7 to 339.3 ps, ``reg_clk`` flops 320.0 to 337.2 ps. The tree stage did
not change between run12 and run13, but run13 ran with 11 threads where run12 had 14, and the
placement differs from global placement on (483 clock gates against 482 after the gate split,
102,051 cells against 102,065), so the better spread is not traced to a flow change; the
ECO's clock balance (trial clk-eco below) stays the answer to its cause. Stage margins passed
for the first time: no endpoint that met setup after the tree's repair misses by more than 20
ps on the final database (146 did on the detailed route before the ECO; median loss 0.2 ps,
95th percentile 38.6 ps, worst 198.9 ps on the final database). Layer RC correlation failed
(31.9% and 87.3% on 16,857 nets; signal 30.9% and 87.1%, clock 58.0% and 92.6%).

The layer RC refit on run13's final database (``make layer-rc RC_RUN=run13``, in a clone of
its own, since run13's correlation check still had to read the fit that run13 used) moved
every resistance by at most 0.42% and every capacitance by at most 1.74% (clock wire C)
against run12's fit: two fits in a row agree within 2% for the first time. It is in the flow
from commit 72de629.

.. list-table:: Before and after, sign-off figures (own checks for the last four rows)
   :header-rows: 1

   * - Figure
     - run12
     - run13
   * - Setup at SS
     - -0.4 ps (1 endpoint)
     - -4.6 ps (14)
   * - Hold at FF, TT, SS
     - -14.3 ps (1,162), -12.8, -21.0
     - +4.1 ps, +10.5, +12.2 (met)
   * - Slew pins at SS
     - 152
     - 87
   * - Port skew at SS
     - 50.0 ps
     - 33.7 ps
   * - clk flop spread, insertion
     - 88.0 ps, 355.5 ps
     - 62.2 ps, 339.7 ps (met)
   * - Stage margin misses
     - 1
     - 0 (met)
   * - RC correlation, median and p95
     - 31.6%, 85.7%
     - 31.9%, 87.3%
   * - Layer RC refit, largest change
     - 6.01% (against run10's fit)
     - 1.74% (against run12's fit, met)

Trial tree-drs: planned trees on the DRS ready input's cone
-----------------------------------------------------------

Run12's one setup miss was the DRS ready input, whose enable net (121 loads) the placement
repair drove from one ``BUFx10`` and the ECO from one ``BUFx24``. Trial tree-drs (branch of
343cc56, four threads, run12's stages 1 to 7 copied) gave every net within three gates of
``host_drs_ready`` that reaches 32 or more loads through buffers a planned tree, as the
stall's enables have, after global placement. Its cone holds five such nets, not one: 34,
1,024, 531, 528 and 58 pins, which took 320 tree buffers. Against run13, which has the same
flow without the trees:

.. list-table:: Trial tree-drs against run13 (flow's timer, setup at SS and hold at FF, ps)
   :header-rows: 1

   * - Stage
     - tree-drs
     - run13
   * - 9 repair, setup on the placement estimate
     - +20.1
     - +20.1
   * - 12 repair, setup / hold / hold buffers
     - +10.5 / +2.9 / 11,837
     - +10.6 / +1.2 / 11,857
   * - 12 repair, worst ``host_drs_*`` endpoint
     - +14.9
     - +19.0
   * - 13 groute, setup / hold
     - -9.1 (55 endpoints) / -14.5
     - +0.6 (0) / -14.5
   * - 13 groute, worst ``host_drs_*`` endpoint
     - +49.8
     - +42.3

The trees gave the DRS endpoints 7.5 ps at global route, but the global route's worst setup
(the near port's skid select into the copier's buffer data) fell by 9.7 ps, and with the port
budgets counted from the right register (trial ref) the DRS path no longer led. The trees are
not in the flow, and the detailed route was not run.

Trial pb-1: port buffers at their pins
--------------------------------------

In run12 293 of the 512 ``near_rdata`` input buffers sat 60 to 108 um from their pins, above
the near port's register band, and four of the 81 nets over the slew limit were such pin
wires (``input1635/A`` 462 ps). Trial pb-1 (flow of 2505881 plus a step after global
placement that moves each interface port's buffer to 4 um inside the core at its pin, four
threads) moved 3,494 buffers, the farthest from 136.1 um away. At global route it read
setup +0.4 ps and hold -14.6 ps (run13 +0.6 and -14.5), 193 slew pins on the global route's
estimate (run13 254) and the same wire length, but the tree's repair put in 12,645 hold
buffers (run13 11,857; port class 1,869 against 1,656, core 8,558 against 7,899). The step
addresses four nets and costs 788 cells, so it is not in the flow; the detailed route was
not run, since a second router beside run13's did not fit in memory.

Trial clk-eco: clock gates and slew drivers on extracted wires, before a route
-------------------------------------------------------------------------------

On run12's final database and SPEF, one session with both corners (two threads), the ECO's
new steps ran as its repair session would run them, without a route. Nets that the steps
change keep no extraction, so the figures after them are rough.

- Clock gates (``eco_balance_clock_gates``): on the extracted wires the ungated ``clk``
  flops sat at 283.9 to 334.3 ps (mean 301.1) and the gated flops' means per gate at 268.0
  to 355.1 ps; the copier FIFO's gates were the early end. The same gates read 324 to 330 ps
  on the tree's placement estimate (run12's ``12_repair``), level with the ungated flops at
  325.2 ps, while the near port's and far queue's gates moved by less than 2 ps. With a
  tolerance of 11 ps the step moved 179 gates, with 20 ps it moved 95 (32 delayed by one
  ``BUFx4`` each, 63 hastened by bypassing one of the tree stage's delay buffers), and the
  gated flops then read 281 to 347 ps.
- Slew drivers (``eco_drive_slew_nets``): 81 nets were over the limit; 57 had a buffer as
  driver and became ``BUFx12f`` in place, and the slew pins went from 164 to about 77.
  ``net17858`` (250 um routed on a 124 um Steiner tree) went from 475 to 438 ps: its wire,
  not its driver, sets the slew. The resizer's own commands stopped on the mix of estimated
  and extracted parasitics (EST-0104), so the step edits the database directly.

Both steps are in the ECO file but off (``eco_clock_balance``, ``eco_slew_drivers``), because
no routed round has used them: a routed trial on run13's detailed route needs the router's
20 GB beside run13's sign-off, which the machine's 47 GB could not hold.
