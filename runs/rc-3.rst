Trial rc-3: the global-route estimate against extraction, on run5's final database
==================================================================================

The layer RC target asks that, on routed nets over 20 um, the pre-route wire delay is within
5% of the extracted delay at the median and 12% at the 95th percentile. Two fits of the
per-layer RC (route-1, then route-2) left the placement estimate at 32.9% and 87.7% on run5,
and the correlation record puts the error on routed detours, which no RC per um can take
out. The third attempt asks whether the global route's estimate, which knows each net's
detour and layers, comes closer. If it met the target, the last pre-route repair would move
to global-route parasitics and the check would judge that estimate.

``scripts/rc_correlation.tcl`` gained ``RC_ESTIMATE=global_route`` for this. On the final
database it reads and extracts the detailed wires as before, then removes them and the
detailed router's access points, routes the placement again as the global route stage does
(signals M2 to M7, clocks M4 to M7, adjustment 0.20, up to 30 congestion rounds) and takes
``estimate_parasitics -global_routing`` with the fitted layer RC. The route came out at
1,557,896 um and 1,081,479 vias with no overflow, within 0.07% of run5's own global route
stage, and a second run repeated it exactly. The default mode is unchanged.

Command, on run5's database (commit 54b1fe9), one thread, about 25 minutes and 4.5 GB::

    RC_ESTIMATE=global_route RC_DB=build/batfish_pme/16_final.odb RC_SPEF=build/batfish_pme/16_final.spef \
        RC_REPORT=build/batfish_pme/rc_correlation_groute.rpt openroad -no_init -exit -threads 1 scripts/rc_correlation.tcl

Result
------

.. list-table::
   :header-rows: 1

   * - Error at the far sink, median / p95
     - Placement estimate (run5)
     - Global-route estimate (rc-3)
   * - signal nets (16,060)
     - 32.1% / 88.1%
     - 24.6% / 60.7%
   * - clock leaf nets (631)
     - 57.9% / 83.9%
     - 16.1% / 59.3%
   * - clock trunk nets (219)
     - 26.3% / 86.2%
     - 10.0% / 34.9%
   * - all nets (16,910)
     - 32.9% / 87.7%
     - 24.1% / 60.4%
   * - nets missing more than 20 / 50 / 100 ps
     - 1,686 / 435 / 70
     - 702 / 153 / 22

The global-route estimate is better everywhere and still far outside the target. Its terms
(signal nets, log of extracted over estimated delay, median and spread)::

    class        delay ratio       detour x2        R per um        C per um      tree shape
    signal    +0.249  0.386  -0.023  0.355  +0.143  0.190  -0.010  0.138  +0.144  0.222

The detour term no longer biases the estimate, but it still spreads it, in both directions.
Where the detailed route detours beyond the global route (490 nets over 1.25 times) the
error is 66% in the median, and where the global route detours and the detailed route does
not (991 nets under 0.95 times), the estimate runs up to 34 times high (``net19340``, a hold
buffer's input, 24.6 um routed against 195.1 um in the global route). Routed nets carry 1.83
times the global route's cuts in the median and 4.0 times at the 95th percentile, which makes
their resistance 30.6 ohm/um against 26.5 estimated. The largest misses are two-pin nets
routed 193 to 275 um with 129 to 244 cuts, largely on M1 to M3, where the global route gave
14 to 37 cuts on M6 and M7 (``net18049``: 234.9 ps extracted, 45.1 ps estimated).

To see how far any RC change could go, each net's error was computed again with its length
and its R and C per um set exactly to the routed values. That leaves 14.1% and 39.9%, so no
per-layer or per-cut value, and no via resistance, reaches 5% and 12% with this router. A
variant with every cut's resistance raised by the cut ratio (1.906) gave 18.3% / 64.4%: the
median moved and the tail and the clock nets got worse.

The check with the wrong layer RC of ``tests/cases/layer_rc_wrong.tcl`` fails in the new mode
as it should (286.3% / 775.8%, exit 1).

So three attempts have missed this target for one cause, routed detours and cuts that no
estimate made before detailed routing predicts net by net. The item stays open in the
pending list with the best figure (24.1% / 60.4% with the global-route estimate), and the
flow keeps its repair on the placement estimate. Not run: a variant that keeps the detailed
router's access points, and the global router's resistance-aware mode.
