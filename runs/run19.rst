Run run19: the waiting-page mend on the outline of RTL freeze
=============================================================

Run19 is ``make signoff`` (``bash scripts/run_signoff.sh 15``) from a clean clone of commit
97b9373 with an empty build folder and 15 threads, started at 05:37. Its RTL is run18's, with
the mend of commit 5f5e617: a page that fails while it waits for the copier is done from its
FIFO entry or the next-page register once the destination has acknowledged the writes accepted
at the failure. The flow now keeps the core side of the RTL freeze (238.68 um, a 243.0 um die)
instead of deriving it from each netlist, which had put run18 over the die-area limit. The same
netlist fills 52.5% of the L::

    FLOW outline: S 238.68 um, cells 15417.3 um2, macros 7022.4 um2, L core 42726.1 um2, utilization 52.5%

The mend adds 187 flops and 1,595 logic cells after scan (94,076 cells against 92,294 in
run17), most of them the 17 nine-bit barrier registers, their compares against the
acknowledged counts, and the fail-pulse compares on each waiting page's slot.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Other
     - Time
   * - 8 gplace
     - -131.1
     - not timed
     - reset tree 267/41/11/2 buffers by level; scan enable tree on 23,986 pins,
       1,038/77/16/3 buffers by level
     - 447 s
   * - 9 repair
     - +25.0
     - not timed
     - 106,992 cells (run17 105,694)
     - 88 s
   * - 10 dplace
     - +29.3
     - not timed
     - overflow estimate 104 (run17 50, run18 186)
     - 405 s
   * - 11 cts
     - -91.9
     - -89.6
     -
     - 384 s
   * - 12 repair
     - -9.8
     - 0.0
     - 12,319 hold buffers: 1,235 shift, 1,225 SRAM, 1,820 port, 8,039 core
     - 388 s
   * - 13 groute
     - -18.0
     - -9.0
     - no overflow
     - 1,029 s
   * - 14 droute
     - -96.2 (195 endpoints, TNS -3,860.0), extracted
     - -14.0 (228 endpoints with SS)
     - 0 violations by the router's count, 580 slew pins
     - 2,644 s, 25.8 GB
   * - 15 eco, round 1
     - -15.4 (16 endpoints)
     - -0.9
     - 715 cells added, 211 resized, 1,850 nets; attempt 1 stopped on DRT-1231, attempt 2
       (the whole block) clean in its 10th pass; 70 slew pins
     - 57 min
   * - 15 eco, round 2
     - not finished at this record
     -
     - 68 cells added, 9 resized, 156 nets; attempt 1 stopped on DRT-1231, attempt 2 (the
       whole block) at 1 violation from its 18th pass to its 42nd, when the run was stopped
     -

The worst path at the detailed route runs from the far port's read skid register
(``u_far_port.skid_read_q``) to the copier's line buffer (``u_copier.buffer_data[28]``,
-96.2 ps), the same kind of path as run17's and run18's from the near port. It does not pass
through the mended logic.

The ECO rounds
--------------

Round 1 found 264 nets over the slew limit on the extracted wires, made 151 buffers
``BUFx12f``, split 105 nets, and repaired to +14.0 ps on its own estimate. Its first routing
attempt stopped on::

    [ERROR DRT-1231] Pin u_copier.buffer_data\[994\]$_DFF_P_/SE does not have access point

on the scan enable net ``scan_tree_1_781_net``, and the stage routed the whole block again on
its guides::

    violations by pass: 53645 11968 9715 922 158 64 31 31 2 0

That route took 38 minutes, and the round ended at -15.4 ps of setup (16 endpoints, TNS
-118.0 ps), -0.9 ps of hold at FF and 70 slew pins. Round 2 stopped the same way, at the scan
enable pin of ``host_data[199]``'s register (``scan_tree_1_96_net``), and its route of the
whole block went from 54,066 violations to 1 by its 18th pass and stayed there through its
42nd. The run was stopped there, at about 09:15, so round 2, the final stage, GDS, the views,
the sign-off and the project's own checks did not run. Every
DRT-1231 of run18 and run19 was at the scan enable pin of a flop on a net of the scan enable
tree, none of which the round had changed.

Sign-off
--------

Not run. The floorplan check, the check's failing case and ``signoff run --early`` (lock,
placement, sdc, constrained and exceptions) passed on a placement of the same commit from a
clean clone with 2 threads.
