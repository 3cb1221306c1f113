Run copy-rate: copy rate at both ends of the copier table
=========================================================

The copier holds a table entry from the pick of a line until its return leaves for the
destination queue. At a tier round trip of R cycles (AR handshake to R handshake) that is R
plus the seven cycles of the copier's own stages, and the table has ``COPY_OUTSTANDING`` plus
seven entries. The copier should therefore copy one line a cycle up to R =
``COPY_OUTSTANDING``, and (``COPY_OUTSTANDING`` + 7) / (R + 7) lines a cycle beyond it. The
sign-off's bench builds only the value in the RTL (16), and the bench may not override the
design's parameters, so this run measures both ends of the legal range, 16 and 48, with a
script of our own. The RTL was first that of 589aa43, and then the same with the copy read
tracker sized from the copier's table (``COPY_OUTSTANDING`` + 7 entries instead of 64). Both
gave the table below, line for line.

How it was run
--------------

``scripts/copy_rate.sh`` builds the bench in Verilator 5.046 once for each depth. Verilator's
``-G`` reaches only the top module, so the design's default is set in a copy of its top file,
and the bench's own ``COPY_OUTSTANDING`` is set with ``-G``. The workload reads
``+copy_round_trip`` (``COPY_OUTSTANDING`` when it is absent), and the tier models answer every
copier read exactly that many cycles after its AR handshake. The rate is the bench's figure
``copy_lines_per_kcycle``, the destination writes in a window of 4,096 cycles that opens once
256 lines have been copied, with pages going alternately near to far and far to near. The
script also reads from the log that every copier read in the window came back in exactly the
round trip asked for.

The gate run of each depth has a round trip equal to the depth. It must give 1000 lines per
1000 cycles in both windows of the workload (the copy alone, and near to far while the host
reads the far tier) and end with ``BENCH PASS``, or the script exits 1. The runs beyond it are
for information. The script exits 2 when it can't run, for example on a missing tool, a failed
build, a run that ends without a verdict, or a figure or round trip that is not in the log.

The bench's new parameter and ``+copy_round_trip`` leave its default runs as they were. The
sign-off's design and bench checks pass on the RTL of 589aa43 (design 14 of 14 items, bench
16 of 16), with the figures of the last whole sign-off run (``bench_cycles`` 25969, both copy
rates 1000).

Results
-------

.. list-table::
   :header-rows: 1

   * - ``COPY_OUTSTANDING``
     - Round trip (cycles)
     - Lines per 1000 cycles
     - With host reads
     - (``COPY_OUTSTANDING`` + 7) / (R + 7)
     - Bench
   * - 16
     - 16 (gate)
     - 1000
     - 1000
     - 1000
     - pass
   * - 16
     - 17
     - 958
     - not run
     - 958.3
     - fail
   * - 16
     - 18
     - 920
     - not run
     - 920.0
     - fail
   * - 16
     - 20
     - 852
     - not run
     - 851.9
     - fail
   * - 16
     - 24
     - 742
     - not run
     - 741.9
     - fail
   * - 48
     - 48 (gate)
     - 1000
     - 1000
     - 1000
     - pass
   * - 48
     - 49
     - 981
     - not run
     - 982.1
     - fail
   * - 48
     - 50
     - 964
     - not run
     - 964.9
     - fail
   * - 48
     - 52
     - 931
     - not run
     - 932.2
     - fail
   * - 48
     - 56
     - 873
     - not run
     - 873.0
     - fail

Both depths hold the full rate at a round trip of exactly ``COPY_OUTSTANDING``, and the rate
falls from the first cycle beyond it. Every rate is within 1.2 lines per 1000 cycles of the
formula. The window is not a whole number of entry round trips, and the bench truncates the
figure, so its edges move the count by a line or so. The gate runs end as the sign-off's
workload run does::

    copier: 4096 destination lines in 4096 cycles, 64 STARTs in the window, round trip 48 to 48 cycles (near), 48 to 48 (far)
    FIGURE copy_lines_per_kcycle 1000
    copier: 2048 destination lines in 2048 cycles, 43 STARTs in the window, round trip 48 to 48 cycles (near), 0 to 0 (far)
    FIGURE copy_lines_per_kcycle_host_reads 1000
    run workload: 26085 cycles, 0 problems

The runs beyond the table end with ``BENCH FAIL`` as expected, because the workload's own
checks ask for 1000 lines per 1000 cycles and a round trip of ``COPY_OUTSTANDING``. The bench
then leaves out its later phases, which is why they have no figure with host reads.

A cold build takes 367 s for each depth on one thread (peak 2.36 GB), with the two depths side
by side, and each bench run takes 0.1 to 0.3 s. Verilator skips a build whose sources and
options are unchanged, so a second run takes under a second.

The check seen to fail
----------------------

With ``COPY_RATE_GATE_OFFSET=1`` the gate run of depth 16 is at a round trip of 17. The script
reports the miss and exits 1::

    depth  round trip  run     rate   host reads  bench
    16     17          gate    958    -           fail
    copy rate: MISS: 1 of the gate runs below 1000 lines per 1000 cycles or failing the bench

Open and not checked
--------------------

With the Verilator 5.032 of the Debian package, on the RTL of 589aa43, the gate run of depth
48 copies at 1000 in both windows but fails in the mixed phase::

    cycle 24539: command 3 set 42 way 1 slot 95 tag 00101 frame 01cbd8d0 dest 835516cb, response 00 in cycle 24538
    cycle 24593: command 3 set 42 way 1 slot 91 tag 00101 frame 01cbd8d0 dest 82d0b2ef, response 00 in cycle 24592, refused
    ERROR: 28935000 cycle 24605 START of page 0010142 in slot 91 refused

The bench's firmware started page 0010142 a second time while it was migrating in slot 95.
The bench's model refuses that ``START``, because the way holds a migrating page, and the
bench counts the refusal as an error. Verilator 5.046 passes the same run, and 5.032 passes
it at depth 16. We have not found why the firmware picks a migrating page, so this stays
open. The script prints the Verilator version for this reason.

Depths between 16 and 48 and the gate-level netlists were not run.

Commands
--------

::

    bash scripts/copy_rate.sh
    COPY_RATE_GATE_OFFSET=1 COPY_RATE_DEPTHS=16 COPY_RATE_BEYOND= bash scripts/copy_rate.sh
    signoff run signoff/batfish_pme.toml --only design,bench -j 2 --out build/copy_rate/signoff_bench

Builds are in ``build/copy_rate/depth16`` and ``build/copy_rate/depth48``, and the logs and
rate tables in ``build/copy_rate/clean`` and ``build/copy_rate/round_trip_plus1`` (the RTL
with the sized tracker) and ``build/copy_rate/rtl_589aa43`` (the RTL of 589aa43).
