Batfish-PME wire RC correlation
===============================

Every repair before routing times the block on the placement estimate
(``estimate_parasitics -placement``), which lays each net on a Steiner tree and prices it at
one resistance and one capacitance per um, set by ``set_wire_rc``. The routed block is timed
on extracted parasitics. Whatever the estimate misses comes out of the margin that the repair
left, so we fit the estimate's RC to the extraction of a routed database and then measure
how well it predicts each long net's wire delay. The fit and the method are shown on run
route-1 (databases of commit 9a26369, scripts of commit dddda05). Each later run has its own
results section, and run15's are the latest.

The fit
-------

``make layer-rc`` runs ``scripts/fit_layer_rc.tcl`` on the final database and writes
``flow/batfish_pme/layer_rc.tcl``, which every stage reads after the kit's ``setRC.tcl``. The
script reads each routed net's length per layer and its cuts per cut layer, extracts the
database with the platform's rules, and fits resistance against length and cuts, and
capacitance against length, by least squares over the 118,894 signal nets. On the signal
nets over 20 um the fitted resistance is within 0.11% of the extracted one for 95% of the
nets, and the fitted capacitance within 30.4%.

.. list-table:: Layer RC fitted on route-1
   :header-rows: 1

   * - Layer
     - ohm/um
     - fF/um
     - Cut below
     - ohm per cut
   * - M2
     - 29.74
     - 0.1799
     - V1
     - 17.60
   * - M3
     - 31.29
     - 0.1729
     - V2
     - 17.72
   * - M4
     - 18.02
     - 0.2106
     - V3
     - 17.73
   * - M5
     - 18.99
     - 0.1894
     - V4
     - 12.23
   * - M6
     - 11.87
     - 0.2049
     - V5
     - 12.23
   * - M7
     - 12.50
     - 0.1931
     - V6
     - 8.63

The flow now reads run13's fit (commit 72de629, Results on run13). Route-2's refit (commit
5fe5a8f) is in Results on route-2.

The per-layer values serve the global-route estimate. The placement estimate reads only the
two ``set_wire_rc`` values. The signal value is the fitted model summed over the signal nets
over 20 um and divided by their routed length (33.85 ohm/um, 0.1912 fF/um), since those are
the nets that the correlation judges. Shorter nets carry far more cuts per um and their
drivers hide the wire's resistance anyway.

The clock value needs care. OpenROAD gives the clock wire RC only to clock nets that reach
no register clock pin (the trunk), because the global router keeps only those on the clock
layers (M4 and up). Leaf nets, which reach the flops and SRAMs, are routed on the signal
layers and estimated with the signal RC. The first fit took the clock value from all 2,805
clock nets, leaves included, and got 59.78 ohm/um. Leaf nets alone extract at 70.73 ohm/um,
mostly M2 and M3 with a via stack at every flop, while the 684 trunk nets extract at 34.64
ohm/um. The generator now takes the clock value from the trunk nets only (34.64 ohm/um and
0.1812 fF/um on route-1, 38.96 ohm/um and 0.190 fF/um on route-2's refit), which is what the
estimate applies it to.

The method
----------

``make rc-correlation`` runs ``scripts/rc_correlation.tcl`` on the final database and its
SPEF. It reads the database, the SS views and the functional SDC with
``::clock_tree_built`` set, so the clocks are propagated as in every stage after the tree
(an ideal clock net gets no estimate at all). It then sources ``layer_rc.tcl`` and runs
``estimate_parasitics -placement``, the same estimate that the repair after the tree uses.

Every routed signal or clock net whose routed length is over 20 um is compared. The wire
delay at a sink is the delay of the timing graph's wire arc from the driver pin to that sink,
the later of rise and fall, before the SDC's 5% net derate. Each net is judged at its far
sink, the sink with the longest extracted wire delay, because a relative error at a near
sink that sees a fraction of a ps says nothing. The error is (estimated - extracted) /
extracted. The delay calculator takes a wire arc from the sink's Elmore constant and the
driver's waveform. Measured at the far sinks, the arc delay is 0.981 of the Elmore constant
in the median and 0.87 to 1.00 for 90% of them. The exceptions, up to 13 times, are nets
driven straight from an input port through its driving cell.

To see why a net differs, the script also extracts the database for each net's total
resistance and capacitance and takes the Steiner length from the estimate's wire capacitance.
The log of the extracted over the estimated delay is split into four terms. These are the
detour (twice the log of routed over Steiner length, since the wire's R and C both grow
with it), R per um of routed wire against the estimate's, C per um likewise, and the rest
(tree shape, where the far sink sits, pin loads). The report names the largest term of each
worst net as its cause, and also writes every compared net to a ``.nets`` file beside it.

Results on route-1
------------------

Of 121,699 routed nets, 14,201 are over 20 um and all of them are compared: 13,416 signal
nets and 785 clock nets (492 leaf, 293 trunk). The limits are a median error of 5% and a
95th percentile of 12% on all nets.

.. list-table:: Error at the far sink, median / 95th percentile (mean), route-1
   :header-rows: 1

   * - Nets
     - Last recorded run (ideal clocks)
     - Clocks propagated, clock RC from all clock nets
     - Clock RC from trunk nets (adopted from commit 40f3311)
     - RC matched to delay per um of Steiner length
   * - signal
     - 35.0% / 89.7%
     - 35.0% / 89.7% (-15.9%)
     - 35.0% / 89.7% (-15.9%)
     - 37.9% / 115.8% (+6.9%)
   * - clock
     - 100% / 100%
     - 52.4% / 111.3% (-9.9%)
     - 41.1% / 81.8% (-31.6%)
     - 34.3% / 79.3% (-23.4%)
   * - clock, trunk
     - 
     - 55.4% / 142.5% (+55.7%)
     - 21.8% / 64.6% (-2.4%)
     - 21.4% / 65.7% (+1.2%)
   * - clock, leaf
     - 
     - 50.7% / 83.0% (-49.0%)
     - 50.7% / 83.1% (-49.0%)
     - 42.7% / 81.3% (-38.0%)
   * - all
     - 37.6% / 100%
     - 36.1% / 90.4% (-15.5%)
     - 35.3% / 89.2% (-16.7%)
     - 37.7% / 113.9% (+5.2%)

The check fails in every column. The trunk-net generator gains 0.8 points of median and 1.2
of 95th percentile on all nets, and takes the trunk clock nets from a 56% overestimate to
an unbiased one. Its distribution:

.. list-table:: Nets per error bin, clock RC from trunk nets, route-1
   :header-rows: 1

   * - Error
     - Signal
     - Clock
     - All
   * - below -50%
     - 3,278
     - 275
     - 3,553
   * - -50% to -25%
     - 2,922
     - 208
     - 3,130
   * - -25% to -12%
     - 1,597
     - 84
     - 1,681
   * - -12% to -5%
     - 752
     - 35
     - 787
   * - -5% to 5%
     - 1,055
     - 54
     - 1,109
   * - 5% to 12%
     - 666
     - 28
     - 694
   * - 12% to 25%
     - 838
     - 39
     - 877
   * - 25% to 50%
     - 1,113
     - 44
     - 1,157
   * - 50% to 100%
     - 920
     - 18
     - 938
   * - 100% and over
     - 275
     - 0
     - 275

Only 2,590 of the 14,201 nets (18.2%) fall within 12%.

Of the compared nets, 1,040 are driven by an SRAM output. The SRAMs have a typical view
only, so those nets' driver waveforms, and their wire delays on both sides, are estimates.
Their ratio of estimate to extraction hardly depends on the driver, since the arc delay
follows the Elmore constant.

Results on route-2
------------------

Route-2 (flow of 33d9e7a) read the fitted file of route-1 in every stage, and its own final
database was fitted again (commit 5fe5a8f). The resistances moved by at most 0.1% per layer,
the capacitances by up to 8% (M7), and the trunk clock value from 34.6 to 39.0 ohm/um, so two
fits in a row do not yet agree within 2%. On its 17,509 nets over 20 um the error at the far
sink was 34.3% in the median and 85.6% at the 95th percentile (signal nets 33.4% and 85.9%,
clock nets 50.8% and 82.5%). The routed length was 1.03 times the Steiner length in the
median and 2.50 times at the 95th percentile, so the picture of route-1 holds: a spread from
net to net, mostly detours.

Stage margins on route-2, from the tree's repair to the final database without an ECO: 1,979
endpoints that met timing after the tree miss by more than 20 ps, with a median loss of 1.5
ps, a 95th percentile of 159.8 ps and a worst of 605.8 ps.

Results on run5
---------------

Run5 (``make signoff`` on a clean clone of commit 54b1fe9) read route-2's fit in every stage.
Its final database is the detailed route without an ECO, because the ECO round was dropped
(run5's record). The figures, from ``make rc-correlation`` and ``make stage-margins`` on it:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets over 20 um
     - Median error
     - 95th percentile
   * - signal
     - 16,060
     - 32.1%
     - 88.1%
   * - clock
     - 850
     - 51.9%
     - 84.1%
   * - all
     - 16,910
     - 32.9%
     - 87.7%

The routed length was 1.025 times the Steiner length in the median and 2.05 times at the
95th percentile for signal nets, and 15.6% of them were routed more than 1.25 times their
Steiner length, so the error is still the net-to-net spread of detours that no per-um value
can remove.

The layer RC was fitted again on run5's final database (``scripts/fit_layer_rc.tcl``, run
label run5) and compared value by value with route-2's fit. Every resistance moved by at most
0.15%, and the capacitances by up to 4.8% (M6 -4.79%, M4 -4.21%, M3 -1.99%, M5 -1.75%, M7
+1.07%). The largest change is 4.79%, so two fits in a row still do not agree within 2%. The
new fit was not written into the flow, because release 1.0 was then run5's build and its
flow had to stay run5's own.

Stage margins on run5, by stage, against the tree's repair (setup at SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Endpoints losing over 20 ps
     - Missing by over 20 ps
     - Median loss
     - 95th percentile
     - Worst
   * - 13 groute
     - global route
     - 5,186
     - 117
     - 1.8 ps
     - 44.1 ps
     - 272.4 ps
   * - 14 droute (before the ECO)
     - extracted
     - 7,175
     - 484
     - 0.1 ps
     - 71.7 ps
     - 393.8 ps
   * - 16 final
     - extracted
     - 7,175
     - 484
     - 0.1 ps
     - 71.7 ps
     - 393.8 ps

The ECO round was dropped, so the final database equals the detailed route's. The worst
losses are on the near queue's bucket registers, where a cell sized for the placement
estimate drives a routed wire (an ``AOI22x1`` into 21 fF at 403 ps of slew), which is what
the ECO's repair exists for.

Results on run7
---------------

Run7 (``make signoff``, flow of commit fe7ee06) read run5's fit in every stage, and its final
database is again the detailed route without an ECO (run7's record). ``make rc-correlation``
on it gave a median of 31.1% and a 95th percentile of 86.4% on 16,114 signal nets, 51.8% and
83.7% on 810 clock nets, and 32.0% and 86.2% on all 16,924. The refit on run7's final
database moved every resistance by at most 0.21% and the capacitances by up to 2.40% (M2
-2.40%, M4 -2.15%, M7 +1.63%, M3 +1.52%), so two fits in a row still miss the 2% agreement,
by less than run5's refit did (4.79%). Run7's fit is in the flow from commit a09851b.

Stage margins on run7 against the tree's repair (setup at SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Endpoints losing over 20 ps
     - Missing by over 20 ps
     - Median loss
     - 95th percentile
     - Worst
   * - 13 groute
     - global route
     - 4,482
     - 0
     - 1.6 ps
     - 30.8 ps
     - 222.9 ps
   * - 14 droute (before the ECO)
     - extracted
     - 6,756
     - 4
     - 0.2 ps
     - 46.0 ps
     - 260.7 ps
   * - 16 final
     - extracted
     - 6,756
     - 4
     - 0.2 ps
     - 46.0 ps
     - 260.7 ps

Results on run10
----------------

Run10 (``make signoff``, flow of commit bb5efbe) read run8's fit, and its final database is
again the detailed route without an ECO, because the ECO round was dropped (run10's record).
``make rc-correlation`` on it gave:

.. list-table:: Error at the far sink, run10, nets over 20 um
   :header-rows: 1

   * - Class
     - Nets
     - Median
     - 95th percentile
     - Mean
   * - signal
     - 15,961
     - 30.6%
     - 86.4%
     - -10.6%
   * - clock, leaf
     - 595
     - 59.1%
     - 83.3%
     - -56.9%
   * - clock, trunk
     - 186
     - 29.0%
     - 84.1%
     - +22.5%
   * - all
     - 16,742
     - 31.6%
     - 86.2%
     - -11.9%

The leaf clock nets are the clearest case. They connect about 30 flops each over 30 um, and
the router lays them 98 to 100% on M1 to M3 with 79 to 89 cuts, which extracts at 75 to 79
ohm/um. The estimate prices them at the signal wire's 33.3 ohm/um, so it gives them under
1 ps where extraction finds 5 to 8 ps (``clknet_leaf_248_clk_regs``: 0.57 against 7.62 ps).
The trunk nets go the other way (``clknet_6_48__leaf_clk_regs``, 161 um mostly on M6: 56.0
against 26.0 ps), because the clock wire's fit is an average over trunks that run on M4 and
M5 as well as M6 and M7. Both errors widen the extracted flop spread against the tree's
estimate (run10: 162.4 against 91.9 ps). The flow gives clock nets M4 to M7, and the trunk
nets kept to them, but the leaf nets were routed on the signal layers. The cause was found
later (Batfish-PME flow, Clock trees): the global router applies the clock layer range only
to clock nets that reach no register. The resistance-aware global route of run11 and later
moves much of the clock wiring to M4 to M7, but the leaf nets still extract at about 72
ohm/um in run13 (Results on run13).

The refit on run10's final database moved every resistance by at most 0.12% per layer, the
capacitances by up to 2.42% (M6 -2.42%, M7 +2.38%) and the clock wire's resistance by 2.48%,
so two fits in a row still miss the 2% agreement (run8 against run7: 2.16%). Each refit
changes the capacitance of whichever upper layer the run used differently. Run10's fit is in
the flow from commit 1937a74.

Stage margins on run10 against the tree's repair (setup at SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Endpoints losing over 20 ps
     - Missing by over 20 ps
     - Median loss
     - 95th percentile
     - Worst
   * - 13 groute
     - global route
     - 5,336
     - 33
     - 1.7 ps
     - 49.7 ps
     - 341.2 ps
   * - 14 droute (before the ECO)
     - extracted
     - 8,188
     - 226
     - 0.3 ps
     - 77.6 ps
     - 355.6 ps
   * - 16 final
     - extracted
     - 8,188
     - 226
     - 0.3 ps
     - 77.6 ps
     - 355.6 ps

The 226 misses are led by the copier stall's enables into the s3 data gates (from +31.4 ps
after the tree to -135.2 ps), the far tier's host address registers and the host replay
gates' enables.

Results on run13
----------------

Run11 and run12 are in their run records (31.5% and 86.8%, 31.6% and 85.7%). Run13 (``make
signoff``, flow of commit 343cc56) read run12's fit in every stage, with the resistance-aware
global route, and its final database is the second ECO round's, each round having routed the
whole block again (run13's record). ``make rc-correlation`` on it gave:

.. list-table:: Error at the far sink, run13, nets over 20 um
   :header-rows: 1

   * - Class
     - Nets
     - Median
     - 95th percentile
     - Mean
   * - signal
     - 16,072
     - 30.9%
     - 87.1%
     - -9.3%
   * - clock, leaf
     - 600
     - 59.3%
     - 83.6%
     - -54.0%
   * - clock, trunk
     - 185
     - 43.9%
     - 130.0%
     - +47.1%
   * - all
     - 16,857
     - 31.9%
     - 87.3%
     - -10.3%

The signal nets' routed length is 1.026 times their Steiner length in the median and 1.884
times at the 95th percentile; 11.5% of them detour by more than a quarter. In the log of
extracted over estimated delay, the detour term spreads by 0.452 and the resistance term by
0.473 around medians of +0.051 and -0.064: the detours make nets slower than the estimate,
and the upper layers (11.9 and 12.5 ohm/um of wire on M6 and M7 in the fit, against the
estimate's 33.9 ohm/um)
make them faster, net by net. The leaf clock nets extract at 72 ohm/um with their cuts and
are priced at the signal value (resistance term +0.802); the trunk nets, mostly on the
upper layers, are priced above their extraction (-0.429). These are the causes of the three
earlier attempts, and no per-um value removes them, so the row stays pending.

The refit on run13's final database (``make layer-rc RC_RUN=run13``, commit 72de629) moved
every resistance by at most 0.42% and every capacitance by at most 1.74% (the clock wire's)
against run12's fit, which run13 read: two fits in a row agree within 2% for the first time.
Run12's fit had moved the clock wire's capacitance by 6.01% against run10's, when the
resistance-aware route first moved trunk clock nets to the upper layers (the leaf nets stay
on M2 and M3, as above); with the same route in both runs the fit settled.

Stage margins on run13 against the tree's repair (setup at SS), from ``make stage-margins``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Endpoints losing over 20 ps
     - Missing by over 20 ps
     - Median loss
     - 95th percentile
     - Worst
   * - 13 groute
     - global route
     - 4,458
     - 0
     - 1.9 ps
     - 27.1 ps
     - 251.3 ps
   * - 14 droute (before the ECO)
     - extracted
     - 6,021
     - 146
     - 0.3 ps
     - 46.3 ps
     - 266.5 ps
   * - 15 eco
     - extracted
     - 5,246
     - 0
     - 0.2 ps
     - 38.6 ps
     - 198.9 ps
   * - 16 final
     - extracted
     - 5,246
     - 0
     - 0.2 ps
     - 38.6 ps
     - 198.9 ps

The target holds on the final database. Before the ECO, 146 endpoints missed by more than 20
ps, led by the near port's skid select into the copier's buffer data (``u_copier.buffer_data``:
+45.6 ps after the tree's repair, -73.3 ps on the detailed route, +3.5 ps after the ECO). The
repair's 20 ps setup margin covers the median and the 95th percentile of the loss at every
stage, but not the worst endpoints, which the ECO then repairs on extracted wires.

Results on run15
----------------

Run15 (``make signoff``, flow of commit beeadc0) read run13's fit in every stage, and its final
database is again the second ECO round's, each round having routed the whole block again
(run15's record). ``make rc-correlation`` on it gave:

.. list-table:: Error at the far sink, run15, nets over 20 um
   :header-rows: 1

   * - Class
     - Nets
     - Median
     - 95th percentile
     - Mean
   * - signal
     - 15,903
     - 31.1%
     - 87.6%
     - -10.1%
   * - clock, leaf
     - 600
     - 59.9%
     - 83.5%
     - -54.6%
   * - clock, trunk
     - 185
     - 43.2%
     - 125.3%
     - +44.7%
   * - all
     - 16,688
     - 32.1%
     - 87.6%
     - -11.1%

The signal nets' routed length is 1.027 times their Steiner length in the median and 1.873
times at the 95th percentile, and the detour and resistance terms spread by 0.466 and 0.473,
as in run13. A fit on run15's final database, not committed, lies within 1.70% of run13's fit
on every layer and via value, and its clock wire resistance 2.47% lower. Stage margins
against the tree's repair:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Endpoints losing over 20 ps
     - Missing by over 20 ps
     - Median loss
     - 95th percentile
     - Worst
   * - 13 groute
     - global route
     - 3,968
     - 0
     - 1.8 ps
     - 26.9 ps
     - 234.6 ps
   * - 14 droute (before the ECO)
     - extracted
     - 6,570
     - 62
     - 0.4 ps
     - 43.1 ps
     - 265.1 ps
   * - 15 eco and 16 final
     - extracted
     - 5,276
     - 0
     - 0.2 ps
     - 34.3 ps
     - 176.8 ps

The stage margin target holds on the final database, and the correlation target is missed
for the same causes as before.

What limits the estimate
------------------------

The error is not a bias that a better per-um value can take out. It is a spread from net to
net, and it comes from the route and its layers, neither of which a placement estimate
knows.

.. list-table:: Terms of log(extracted / estimated delay), median and standard deviation, route-1
   :header-rows: 1

   * - Nets
     - Delay ratio
     - Detour, twice
     - R per um
     - C per um
     - Rest
   * - signal
     - +0.235, 0.721
     - +0.055, 0.689
     - -0.065, 0.486
     - -0.004, 0.141
     - +0.068, 0.306
   * - clock, trunk
     - +0.031, 0.417
     - +0.006, 0.294
     - -0.006, 0.238
     - +0.027, 0.182
     - +0.045, 0.373
   * - clock, leaf
     - +0.708, 0.550
     - +0.051, 0.303
     - +0.767, 0.242
     - -0.083, 0.083
     - +0.032, 0.473

For signal nets the detour and R per um spread the delay most. Capacitance per um is not
the problem.

The detour is small for most nets and very large for some. The routed length of a signal net
over 20 um is 1.028 times its Steiner length in the median, but the 95th percentile is 2.62,
and 19.7% of the nets route more than 1.25 times their Steiner length. On the 9,981 signal
nets that route within 1.1 times, the error is still 29.4% in the median and 85.4% at the
95th percentile. The 3,435 nets beyond read 56.0% and 92.0%, and their extracted delay is 2.2
times the estimate in the median. Of the 1,196 signal nets that route more than twice their
Steiner length, 461 end on an SRAM pin, 393 of them on the near queue's register files. The
ten largest misses, where the estimate falls 266 to 387 ps short (3 to 19 ps estimated), are
all inputs of those register files. Six of them are 2-pin nets from hold buffers with a
Steiner length of 15 to 23 um and a route of 259 to 326 um.

Resistance per um follows the layers that the router picked. Among signal nets that route
within 1.1 times their Steiner length, those with more than two thirds of their length on
M1 to M3 extract at 55.8 ohm/um in the median and their delay reads 1.55 times the estimate,
while those with more than two thirds on M6 and M7 extract at 15.6 ohm/um and read 0.63
times. One value per um can only move that spread. The wire delay scales with the
resistance, and scaling every estimated signal delay by 1.10 gives the lowest median, 34.7%,
while matching the median ratio (a factor of 1.265) raises the 95th percentile to 113.8%.

We tried the effective RC per um of Steiner length that the detour suggests, with
``RC_WIRE_FIT=delay``. The generator then takes the capacitance from the extracted total per
um of Steiner length, and scales the resistance so that the estimated and extracted far-sink
delays agree in the median. It gives 42.19 ohm/um and 0.2011 fF/um for signals and 35.63
ohm/um and 0.1879 fF/um for the trunk. The bias goes (the mean error on all nets moves from
-16.7% to +5.2%), but the median error rises to 37.7% and the 95th percentile to 113.9%, because the nets that
the estimate already prices too high move further up while the detoured nets stay far below.
The generator therefore still writes the values matched to routed length by default.

Worst nets
----------

By relative error, the worst signal nets are short, fast nets on the upper layers that the
estimate prices too high, for example:

.. list-table:: Worst signal nets by relative error, route-1
   :header-rows: 1

   * - Net
     - Routed / Steiner (um)
     - Layers M1-M3 / M4-M5 / M6-M7
     - ohm/um, fF/um
     - Extracted / estimated (ps)
     - Error
   * - ``_012989_``
     - 61.2 / 60.7
     - 3 / 5 / 92%
     - 17.0, 0.105
     - 3.57 / 12.47
     - +249.5%
   * - ``_024239_``
     - 77.0 / 76.8
     - 1 / 15 / 84%
     - 15.8, 0.112
     - 6.24 / 19.94
     - +219.8%
   * - ``net18126``
     - 65.2 / 65.0
     - 1 / 99 / 0%
     - 21.7, 0.088
     - 4.62 / 14.17
     - +206.8%

They have no detour. They run on M4 to M7 at half the estimate's resistance per um, with
few neighbours, so their capacitance per um is also half. The worst clock nets by relative
error are the other kind: gated clock nets of the pipeline's third stage
(``clknet_3_*_u_pipeline.u_s3_data.gen_slice*.slice_clk``) route 2.6 to 4.5 times their
Steiner length and read 91% to 97% below the extraction (78.4 ps extracted against 2.8 ps
estimated on the worst). Timing loses most on the detoured nets, as the register-file inputs
above show, and the relative error ranks them below the overestimated ones, so the report
lists them apart by the ps missed.

What the flow can do
--------------------

- The flow reads the trunk-net clock value since commit 40f3311 (route-2 on). It improved
  the trunk clock nets, and route-2's figures (34.3% and 85.6%) are still far outside the
  limits.
- Do not fold the detour into ``set_wire_rc``. The median detour is 3%, and the 20% of nets
  that detour much further are not known before routing.
- Take the detours out at the source. In route-1 they clustered at the inputs of the near
  queue's register files, where hold buffers and placement buffers crowd the pins. In
  route-2 the worst paths started at the far port's registers on the east edge, and 399 of
  its stage-margin misses are far port and far queue endpoints (run route-2). A keep-out, a
  wider pin channel in front of those macros, or hold buffers placed away from the pins
  would shorten the worst routes by 250 um or more.
- Judge the pre-route repair on a route-aware estimate. Trial rc-3 timed run5's final
  database on the global route's estimate (``estimate_parasitics -global_routing`` with the
  per-layer values, on the same placement routed again as the global route stage does):
  24.1% in the median and 60.4% at the 95th percentile, against 32.9% and 87.7% for the
  placement estimate. It is better everywhere (702 nets miss more than 20 ps, against
  1,686) and still far from 5% and 12%. The detailed router detours beyond the global route
  on some nets and takes the straight way where the global route detoured on others, and it
  uses 1.83 times the global route's cuts in the median. Even with each net's length and R
  and C per um set to the routed values, the error would stay at 14.1% and 39.9%, so no RC
  value can reach the limits. The check runs this estimate with ``RC_ESTIMATE=global_route``.
- Leaf clock nets read 49% low in the mean, because they are routed on M2 and M3 with a via
  stack per flop and get the signal RC. No ``set_wire_rc`` value reaches them alone, so the
  stages before routing see leaf wire delays about half as long as they are.

Stage margins
-------------

``make stage-margins`` compares the setup slack at SS of every endpoint after the tree and
its repair (``12_repair.endpoints``) with each later stage whose endpoint file exists: the
global route (``13_groute``), the detailed route before the ECO (``14_droute``, from the ECO
stage's first extraction), the ECO (``15_eco``) and the final database (``16_final``). The
final stage is judged, and no endpoint with a slack of 0 ps or more after the tree may fall
below -20 ps there. A missing final file fails the check, and a missing intermediate file is
listed as not measured. The failing case times the final database again with a late cell
derate of 1.10 in place of the SDC's 1.05.

Route-1 has no ECO and wrote endpoint files only after the tree and at the end (in route-1's
flow the final stage was ``15_final``), so only ``12_repair`` against ``15_final`` is
measured. Its slacks of paths through the SRAMs rest on the typical view with a 10% derate,
so every figure below is an estimate.

.. list-table:: Setup slack lost from 12_repair, ps, route-1 (estimate, scripts of dddda05)
   :header-rows: 1

   * - Stage
     - Endpoints
     - Losing over 20 ps
     - Met, then below -20 ps
     - Median loss
     - 95th percentile
     - Worst
   * - 13_groute, 14_droute, 15_eco
     - not measured
     - 
     - 
     - 
     - 
     - 
   * - 15_final
     - 51,535
     - 15,439
     - 617
     - 1.9
     - 176.9
     - 645.5
   * - 15_final, failing case
     - 51,535
     - 23,176
     - 1,411
     - 11.1
     - 219.6
     - 700.2

The repair after the tree keeps 20 ps of setup margin, and the median endpoint loses 1.9 ps,
so most endpoints keep their margin. The 95th percentile loses 177 ps, well beyond it. Where
route-1's 617 misses lie is not recorded.

Route-1's run record has the same 617 misses, but a median loss of 13.1 ps, a 95th
percentile of 146.8 ps and a worst of 647.4 ps. Those figures came from the first version of
the check (scripts of commit 44faa38), and the table above from the per-stage version of
commit dddda05. The two sets have not been reconciled.

Not done
--------

- The correlation check fails on every run so far, run15 included (32.1% and 87.6%), with
  every set of wire RC we tried. It stays in as a listed miss.
- The correlation check's failing case passes trivially while the check fails on the real
  database, so it shows that the check can fail, not yet that it tells a good database from
  a bad one. The stage margin check passes on run13's and run15's final databases and fails
  on its failing case.
- The global-route estimate was correlated once, on run5's final database (trial rc-3,
  What the flow can do), and not on a later run.
