Trial band-1: pulled port registers spread over a band of depths
=================================================================

Run5 pulled 1,044 port registers that global placement had left more than 55 um from their
pins, each to one point 45 um straight in from its pin. On the near port that put 705
registers on 357 points, two to a point (both skid entries of a bit), and the read-data pins
take only x = 123 to 153 um, 34 registers per um of edge. Cell area over row area in
10 x 10 um bins of the near channel:

.. list-table::
   :header-rows: 1

   * - Bins
     - run5 8_gplace
     - run5 10_dplace
     - run5 11_cts
   * - x = 130 to 160, y = 42 to 52
     - 132 / 185 / 115%
     - 91 / 100 / 99%
     - 96 / 100 / 99%
   * - x = 130 to 160, y = 32 to 42
     - 57 / 55 / 53%
     - 76 / 97 / 97%
     - 85 / 98 / 98%

Legalization moved the pulled registers 5.5 um on average, after the clock gates had been
split and placed at the centroids of the still stacked flops, and the tree stage moved the
gates another 5.7 um (18.3 um at most) into the full rows. All 13 gates of the block that
drive more than 15 um of wire are skid slice gates (trial tree-9 has the clock figures).

Change
------

Each edge's pulled registers are sorted in pin order, and each gets its own depth between 15
and 45 um (``port_register_band {15.0 45.0}``): the depth steps through the band by the
golden ratio of its width, so that the two skid entries of a bit land 11 to 19 um apart,
neighbouring bits about 7 um apart, and any stretch of the edge fills the band evenly. The
outer depth stays at 45 um, so no register goes deeper than in run5. Which registers are
pulled is unchanged.

Trial
-----

Stages 8 to 11 from run5's power grid database, 4 threads, with the flow of tree-9 (delay
buffers ahead of the gates). Placement estimate at SS, clocks propagated from stage 11:

.. list-table::
   :header-rows: 1

   * - Figure
     - run5
     - tree-9
     - band-1
   * - 9_repair: slew misses found, buffers put in
     - 127, 303
     - run5's
     - 283, 603
   * - 10_dplace: congestion estimate, overflows
     - 97 (M4 43, M6 44)
     - run5's
     - 63 (M4 22, M6 33)
   * - 10_dplace: global route wirelength
     - 1,501,703 um
     - run5's
     - 1,514,889 um
   * - pulled near registers moved by legalization, mean / max
     - 5.5 / 9.1 um
     - run5's
     - 0.2 / 1.2 um
   * - port register check on 10_dplace (60 um)
     - pass, near port worst 55.2 um
     - run5's
     - pass, near port worst 55.3 um
   * - 11_cts: setup at SS / hold at FF (ps)
     - -131.4 / -86.8
     - -108.1 / -87.0
     - -121.1 / -85.4
   * - clk flops, min / mean / max (ps)
     - 315.2 / 340.7 / 417.6
     - 315.2 / 342.1 / 413.1
     - 315.3 / 341.7 / 408.8
   * - near skid slices, min / mean / max (ps)
     - 333.1 / 360.6 / 417.6
     - 337.0 / 362.1 / 413.1
     - 329.4 / 344.7 / 371.6
   * - flops over 370 ps (near skid among them)
     - 825 (332)
     - 858 (365)
     - 646 (24)
   * - longest wire a skid gate drives, gates over 15 um
     - 25.2 um, 13
     - 22.9 um, 7
     - 7.3 um, 0
   * - port registers over 58.8 ps from the clk flop mean
     - 261
     - 165
     - 173 (170 of them far write data)
   * - peak near-channel bin, 10_dplace / 11_cts
     - 100 / 100%
     - run5's
     - 95 / 97%

The near port's clock gates now sit at their flops, and no near port register is among the
port skew misses. The tree still misses its own check on the estimate (408.8 ps of insertion,
93.5 ps of spread): the late end and all 173 skew misses are now ungated far write data
registers in the far port's column (x = 228 to 239 um, y = 3 to 32 um), which this change
does not touch and which tree-9 already had (144 of them). The worst setup path after the
tree is tree-9's (``compare_page[4]`` into a host replay slice gate), whose gate got no delay
buffer this time, so its clock pin arrives 14 ps earlier. Stage 9 put in twice the buffers;
which nets they went on was not traced.

The band stays nearly full, because the strip behind the read-data pins is already 54 to 60%
full of other cells and the 1,024 skid registers add 254 um2 there; 70% would need a band
about 65 um deep, beyond the 60 um limit. A second global placement with the pulled
registers held (not in the flow) took the near channel to 49 to 69% and the congestion
estimate to 21, but registers that were not pulled drifted inward (62 ports over 60 um, up
to 77.9 um) and hold and the tree got worse (-116.3 ps at FF, 427.9 ps), so it was dropped.

Stages 12 and 13 were then run on the trial's tree (6 threads, the stage scripts called
directly with the trial's stamps left as they were):

.. list-table::
   :header-rows: 1

   * - Figure
     - run5
     - band-1
   * - 12_repair: cells, hold buffers
     - 118,311, 12,259
     - 119,305, 12,940
   * - 12_repair: setup at SS / hold at FF (ps)
     - +4.6 / -19.7
     - -9.1 / -20.0
   * - 13_groute: overflow
     - none
     - none
   * - 13_groute: setup at SS / hold at FF / hold at SS (ps)
     - -104.7 / -58.9 / -51.5
     - -89.6 / -56.0 / -53.0

The global route is clean, and its setup miss is 15 ps smaller than run5's, with the
repair after the tree ending 14 ps short of met where run5's ended 4.6 ps over.

The change is in the flow for the next whole run. Not run: detailed routing, extraction and
sign-off of the trial, the clock check at FF, the floorplan check, and any lateral spread of
the band. The trial used route-2's layer RC; the flow reads run5's fit from commit 3df2a9a
on.
