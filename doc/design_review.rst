Batfish-PME design review
=========================

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. A second reading of the plan
added the SR cases. The table keeps, for each fault, its severity, the fix now in the plan
and the interface specification, and the test or run that covers it. A row whose cover does
not exist yet is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The copier reads written[L] = 0 in the cycle a host write to L sets it. The write's
       match finds no table entry yet and the write is not queued, so the copier's source read
       returns old data that lands in the destination after the write.
     - The copier allocates the entry before it reads the written bit; the match covers the
       entry being allocated and a return at enqueue in the same cycle; source reads wait for
       writes accepted before ``START``.
     - Murphi pipeline model; bench ``test=race``
   * - DR-2
     - serious
     - The first miss after reset is held in stage 2 while the refill waits for the set to be
       free, so each waits for the other, and the held request cannot read the SRAM again.
     - A miss goes to a replay FIFO; a pending command drains stages 1 to 4, is applied in the
       gap, and requests replay from stage 1.
     - bench ``test=remap``
   * - DR-3
     - serious
     - A write to page P passes stage 3 as not migrating and waits at stage 4 for a full queue;
       ``START`` for P is applied and the copier copies the line before the write is queued,
       so the write reaches only the source.
     - Commands are applied only after stages 1 to 4 have drained through enqueue.
     - bench ``test=remap``
   * - DR-4
     - serious
     - A read waiting for a B response at stage 4 holds every later request, so a write behind
       it misses the 12-cycle limit and throughput halves.
     - Waiting reads move to a per-tier buffer released by the acknowledged count; later
       requests pass them.
     - bench ``test=latency``; ``test=workload``
   * - DR-5
     - serious
     - A partial write sets written[L] and the copy of L is skipped, so the rest of the line
       never reaches the destination; the queues have no room for a byte mask.
     - Full-line writes only. MemWrPtl is completed, dropped and flagged.
     - bench ``test=errors``
   * - DR-6
     - serious
     - ``rst_n`` alone in mid-traffic leaves the memory controllers holding an AW without its W
       and reads in flight, which then pair with new requests.
     - ``rst_n`` is the core reset shared with the transaction layer and both memory
       controllers; in-flight transactions are discarded on both sides.
     - bench ``test=core_reset``
   * - DR-7
     - serious
     - Done is reported while killed copier reads are outstanding and the last destination
       write has no B, so a late error or a reused slot corrupts a page.
     - Done needs no table entry of the slot and the destination's writes acknowledged; any
       error marks the page failed; a host read error returns poisoned data.
     - bench ``test=errors``
   * - DR-8
     - serious
     - A miss reported once is lost by a register reset, firmware never refills, and the host
       port stalls for good. The same loses a page-done.
     - Miss, done and error state are levels in the ``clk`` domain; ``ctl_irq`` rises again
       after a register reset.
     - bench ``test=reg_reset``
   * - DR-9
     - serious
     - About 1,150 far-tier wires cross the leg below the notch on layers with too little
       east-west capacity.
     - A macro-free corridor at least 40 um tall on M4 and M6, with the register slice at the
       corner; M5 and M7 take the north-south runs.
     - runs trial-3 and place-9ae7c17: the corridor is 51 um and stays clear, and moving the
       near pins from under the near queue to between the queues took the placement
       estimate from 944 to 74 overflows. Global routing after the tree ended with no
       overflow in route-1 and route-2, but left 275 in run4 on the redesigned power grid.
       Trial grid-2 traced a third of run4's congestion estimate to the grid, and found the
       far read-data pins behind the far queue among the overflowing nets. Commit 54b1fe9
       moves them to face the corridor, and run5 then had 97 overflows in the estimate, none
       after global routing and a clean detailed route, with the sign-off's routing group
       passing. Run15 had 72 in the estimate, none after global routing and a clean
       detailed route
   * - DR-10
     - serious
     - A table entry is held for the round trip plus the copier's own stages, so a table of
       ``COPY_OUTSTANDING`` entries copies less than one line a cycle.
     - The round trip is defined at the tier port; the table holds ``COPY_OUTSTANDING`` plus
       the copier's own stages.
     - bench ``test=workload`` (``FIGURE copy_lines_per_kcycle``); run copy-rate: 1000 lines
       per 1000 cycles at a round trip of ``COPY_OUTSTANDING`` at 16 and 48, falling from the
       first cycle beyond it
   * - DR-11
     - serious
     - Nine queue SRAMs in a row or a column do not fit the edges, and rotating them puts the
       M4 pins on the wrong edge.
     - Facing pairs (R0 beside MY) around shared pin channels, never rotated by 90 degrees,
       held by the CI floorplan check.
     - floorplan check in CI (runs ci-4712d81 and ci-e02d36a) and on route-1's final
       database; ``make floorplan-check-fails`` shows it rejecting a turned SRAM. Soft
       placement blockages keep logic out of the pin channels (run place-9ae7c17), and
       global routing ended with no overflow in route-1 and route-2
   * - DR-12
     - serious
     - Gated output registers on a long clock tree leave no room in the far outputs' 491 ps.
     - Port output flops are not behind clock gates. The sign-off counts port budgets from
       the mean clock arrival at the registers and checks the skew of port registers
       against that mean, so the early branch was dropped and the tree is balanced instead
       (gated subtrees delayed to the ungated flops' mean).
     - run cts-3 met setup at SS with propagated clocks after the tree's repair, but
       route-1's sign-off failed its port skew item (78.0 ps against 58.8 ps, 102 of 7,226
       port registers) and missed output setup by 43.1 ps, both worst at
       ``u_pipeline.s3_data_q[39]``, a gated flop that drives ``scan_out[1]``. Route-2's
       sign-off run ended before that group. Run5's sign-off met output setup but read
       89.8 ps of port skew at SS (195 of 7,127 port registers over 58.8 ps). With the
       gates cloned per flop group, the sign-off's clocks group passed in run13 (33.7 ps)
       and run15 (42.3 ps), and run15 met output setup at every corner
   * - DR-13
     - minor
     - About 1,900 SRAM inputs need hold cells at FF that the area estimate left out.
     - Hold cells are in the area estimate; the derate direction at FF is stated in the
       constraints.
     - run cts-3: 12,758 hold buffers for 6,262 endpoints, about 950 of them SRAM inputs
       and 2,600 port input registers. Route-2 put in 11,781 (1,368 at SRAM inputs), run4
       15,934 (1,729) and run5 12,259 (1,215). Run15 put in 11,543 at the tree (895 at SRAM
       inputs) and met hold at FF by 2.7 ps. Its final database holds 118,842 cells, and
       with the SRAMs they fill 58.7% of the L-shaped core, within the die limit. The
       planned size of about 100,000 counts the netlist after scan (91,345 in run15), so it
       carries no hold cells
   * - DR-14
     - minor
     - A rectangle with the notch blocked reads the wrong utilization.
     - The 52% is measured on the L-shaped core in every case.
     - floorplan check in CI; 52.1% on the L in runs place-9ae7c17, route-1 and run4
   * - DR-15
     - minor
     - The copy read tracker had 64 entries for a copier table of ``COPY_OUTSTANDING`` plus
       seven, so 41 entries could never be set, and synthesis named 32 of their flops after
       the mask net, where the RTL equivalence check cannot pair them.
     - The tracker has one entry for each copier table entry, sized from the same sum as the
       table of DR-10.
     - sign-off rtl and equiv checks on the synthesized netlist of commit f597ccd: 23,811 of
       23,811 registers (as the sign-off's RTL comparison counts them) and 3,070 SRAM
       inputs proved, none without a partner; bench,
       coverage and mutants unchanged. Run copy-rate gave the same rates with the sized
       tracker, and route-2's sign-off passed its equivalence group
   * - SR-1
     - serious
     - Switching a page took a refill and a migration end as two commands with host traffic
       between them, so a write could be lost or land on another page.
     - ``END`` carries the final translation and clears the slot in one gap; ``REFILL`` and
       ``INVALIDATE`` are refused on a migrating way.
     - bench ``test=race`` (host writes between done and ``END``, reads after it)
   * - SR-2
     - serious
     - A page that the host keeps writing always has destination writes without a B response,
       so it never becomes done.
     - Done waits only for the destination write that was newest when the last line was
       counted.
     - bench ``test=latency`` (a page written every 20 cycles is done within 3,000)
   * - SR-3
     - serious
     - A write can overtake an outstanding read of the same line on a tier, so the read returns
       newer data, or another page's data after the frame is reused.
     - A host write waits at stage 4 for earlier host reads of its line; ``END`` completes only
       after every host read sent before it has returned.
     - bench ``test=latency`` (slow read, then a write of its line); ``test=errors``
       (``END`` waits for slow host reads)
   * - SR-4
     - serious
     - After a failed migration a slot is started again while a slow copier read of the old page
       is outstanding, and its data lands in the new page's destination.
     - ``END`` stops the slot and completes only with no table entry and no unacknowledged
       destination write; a new ``START`` needs ``BUSY`` clear.
     - bench ``test=errors``
   * - SR-5
     - serious
     - After a destination write error on a copied line, host reads keep going to the
       destination, which holds old data.
     - Reads of a failed page, and reads of a line with a write outstanding on the destination,
       go to the source.
     - bench ``test=errors``
   * - SR-6
     - serious
     - Completing every unsupported opcode sends a Cmp for MemSpecRd, whose tag field is
       reserved, and can complete another request's tag.
     - MemSpecRd is dropped without a response or flag; each opcode gets exactly the response
       CXL.mem requires.
     - bench ``test=errors``
