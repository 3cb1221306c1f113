Batfish-PME plan
================

Batfish-PME is the page migration and remap engine of our tiered CXL memory expander. It
sits between the CXL controller's transaction layer and two memory controllers, a DDR5 near
tier and a denser, slower far tier. Every host request is translated from a host page to a
tier and a frame and sent to that tier. Firmware moves a page between the tiers while the host
keeps using it: during the move host writes go to both tiers, host reads go to the source
tier until the line has been copied, and a copier streams the remaining lines from source to
destination. The block is one flat level on ASAP7, built for 850 MHz at SS (0.63 V, 100 C).

The ports, registers and every outcome that a testbench checks are in the interface
specification (Batfish-PME interface). Here we describe how the block does it, and derive the
main sizes and margins.

The RTL is frozen at commit 0857089. A later RTL change needs a reason from a report, a
review finding or a failing test, and its commit names it. Two changes have been made since.
Commit f597ccd sizes the copy read tracker from the copier's table (Batfish-PME design
review, DR-15), and every run from route-2 on uses it. Commits 7786deb and 2e65dc8 mend four
faults that directed tests found: the control port drops a ``CMD_OP`` write that meets a core
reset, the copier picks no line of a failed page, a failed page is done only once its copier
reads are back, and a destination write error that ``END`` waits for sets ``FAILED`` at
completion. Every run from run17 on uses them. Commit 5f5e617 mends a fifth, found by a
directed test as well: a page that fails while it waits for the copier is done once the
destination has acknowledged its writes. Every run from run18 on uses it. Commit 196def3 mends
the same fault for a page that the host writes in whole while it waits, and every run from
run20 on uses it.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``batfish_pme`` (one flat level)
   * - Core clock
     - ``clk``, 1.176 ns (850 MHz)
   * - Register clock
     - ``reg_clk``, 2.352 ns, divided from ``clk`` by the clock controller, rising edges
       aligned at the pins
   * - Resets
     - ``rst_n`` (``clk``), ``reg_rst_n`` (``reg_clk``), active low, synchronous
   * - Modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - Sizing parameter
     - ``COPY_OUTSTANDING``, 16 in this build (the smallest legal value, nearest the planned cell count), legal 16 to 48
   * - Bench figures
     - ``copy_lines_per_kcycle`` (workload run), ``write_latency_cycles`` (latency run)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - ``host_port``
     - ``u_host``
     - Req and RwD skid registers, opcode decode, the request arbiter with its replay
       FIFO, the NDR queue, the DRS path, the host read tracker (32 entries)
   * - ``remap``
     - ``u_remap``
     - Two ways of 256 sets in two ``fakeram_256x64``; 512 valid and 512 migrating bits in
       flops, so that a reset clears them; tag compare
   * - ``mirror``
     - ``u_mirror``
     - Window table of 128 slots in flops; copied and written bitmaps in two
       ``fakeregfile_128x64``; the one-cycle write match and bitmap update
   * - ``copier``
     - ``u_copier``
     - Queue of up to 16 started pages, line sequencer, outstanding-line table, source reads,
       data return to the destination queue, copied-bit update, page done and failure
   * - ``write_queue``
     - ``u_near_queue``, ``u_far_queue``
     - 128 lines: data in eight ``fakeregfile_128x64``, address and type in a ninth; one
       enqueue a cycle shared by host and copier; AW and W issue; B retirement; the
       read-after-write filter
   * - ``tier_port``
     - ``u_near_port``, ``u_far_port``
     - AXI4 read side: the buffer of host reads that wait for a B response, AR arbitration
       between host and copier reads, R routing by ID
   * - ``control``
     - ``u_control``
     - AXI4-Lite slave and registers on ``reg_clk``, command hand-off to the ``clk`` domain,
       ``ctl_irq``
   * - wrappers
     - 
     - ``sram_1p_256x64``, ``sram_2p_128x64`` and ``clock_gate`` (``ICGx1_ASAP7_75t_R``,
       test enable ``test_mode | scan_en``)

There are 2 + 2 + 9 + 9 = 22 SRAMs. Both kit macros have only a typical Liberty view, so their
timing carries a 10% derate and every figure that rests on them is an estimate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Word
     - Ports used
   * - Remap way 0 and 1
     - ``fakeram_256x64``
     - tag [17:0], tier [18], frame [44:19], slot [51:45]
     - read at stage 1; written by commands in the pipeline gap
   * - Copied bitmap
     - ``fakeregfile_128x64``
     - one bit per line of the slot's page
     - read by host reads at stage 3; masked write by the copier and by ``START``
   * - Written bitmap
     - ``fakeregfile_128x64``
     - one bit per line
     - masked write by host writes at stage 3 and by ``START``; read by the copier
   * - Queue data (8 per queue)
     - ``fakeregfile_128x64``
     - 64 bits of the line
     - written at enqueue, read at issue
   * - Queue address (1 per queue)
     - ``fakeregfile_128x64``
     - tier line address, migrating flag, slot
     - written at enqueue, read at issue

Each queue entry stays allocated from enqueue until its B response, so 128 lines cover the
queued and the unacknowledged writes together.

Host pipeline
-------------

One request enters the lookup per cycle. The stage registers carry the 512-bit write data with
the request. Wide registers load through clock gates, one gate for each 64-bit slice, so a
stall drives a few gate enables and not 512 flop enables.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - Handshake into a skid register; unsupported opcodes are answered or dropped at the skid
       head, in acceptance order
   * - 1
     - arbitrate
     - Replay FIFO first, then the older channel head (RwD on a tie); both way SRAMs read
   * - 2
     - compare
     - Tag compare in both ways with the valid bits; a miss sends this request and the one
       behind it to the replay FIFO and holds the arbiter
   * - 3
     - mirror
     - Window table read; a write to a migrating page raises the match to the copier and sets
       its written bit; a read of a migrating page reads its copied bit
   * - 4
     - route
     - A write waits for earlier host reads of its line, enqueues in one queue or both, and
       then returns NDR Cmp. A read takes a tracker entry and goes to a tier port with its
       read-after-write wait.
   * - 5 to 7
     - queue
     - SRAM write, SRAM read, AW and W output register; the far queue has one more register
       at its input (the notch corner)

A write without contention thus issues on the near port in cycle 8 and on the far port in
cycle 9, against the limit of 12 cycles that the CXL controller's response credits set.

A miss does not block the remap SRAMs. The missed request and the one behind it go to a
two-entry replay FIFO, and the arbiter stops. A command that is pending stops the arbiter too,
lets stages 1 to 4 drain up to and including enqueue, is applied in the gap, and then the replay
FIFO and the arbiter restart from stage 1, so every replayed request reads the SRAMs again.

Ordering rules
--------------

- Writes to one tier keep queue order and use one AXI write ID, so host and copier writes
  never reorder on a tier.
- A read of a line that has a write queued or unacknowledged on that tier waits until every
  write accepted on the tier before it has its B response. Each queue keeps a hashed counting
  filter of its outstanding lines; a hit sends the read to its tier's wait buffer with the
  queue's accepted count, and the read is released when the acknowledged count reaches it.
  Later reads to other lines pass a waiting read.
- A host write is held at stage 4 while an earlier host read of the same line, or a copier read
  of that line, is outstanding, because AXI lets a later write overtake a read. Copier reads are
  compared on the tier and the low 14 bits of the tier line address, so a read of another frame
  can hold the write too.
- A host read of a migrating page goes to the destination only if the line is copied, the
  page has not failed and no write to the line is outstanding on the destination. Otherwise it
  goes to the source, which every host write of the page also reaches. So a destination write
  error never leaves a host read with stale data. The destination queue's filter is hashed, so
  a write of another line can also send the read to the source.
- The copier allocates a table entry for line L before it reads L's written bit, so the stage-3
  match sees it from that cycle on. A host write to L marks every matching entry killed, including
  the one being allocated in the same cycle and a return that reaches enqueue in the same cycle.
  A killed line is counted as written and its data is dropped.
- The copier does not read a page until every write accepted on the source tier before the
  ``START`` is acknowledged. ``START`` itself is applied only after earlier host requests are
  enqueued, and later host writes are covered by the written bits and the match.
- A page is done when every line is copied or written, or the page has failed, no table entry
  of its slot is left, and the destination's newest write at that moment is acknowledged. Any
  error marks the page failed, and the copier picks no further line of a failed page. A page
  that fails, or whose 64 lines the host writes, while it waits is never read and does not
  wait for the pages ahead of it. Each waiting page, and the current one, keeps a 64-bit mask
  of its lines that host writes have matched since ``START``, because the written bits of the
  mirror are read only at the copier's pick. A
  destination write error that ``END`` waits for marks the slot failed at ``END`` completion.
- ``END`` carries the final translation and applies it together with clearing the slot. It
  completes only when the slot has no table entry, every write accepted on either tier by then
  is acknowledged, and every host read sent before it has returned, so a frame can be reused for
  another page right after.

These rules were model-checked in Murphi before the RTL of ``mirror``, ``copier`` and
``write_queue`` was written (Batfish-PME protocol models).

Clocks, resets and test
-----------------------

``clk`` and ``reg_clk`` are related with a fixed phase and are timed together. Commands move
from ``reg_clk`` registers to ``clk`` registers on the shared edge, and status moves back the
same way, without synchronizers. The command hand-off is a level: ``control`` raises a request
on the ``CMD_OP`` write, the ``clk`` side copies the arguments into its own registers when it
takes the command, and reports done when it completes. A register reset in mid-command
therefore cannot corrupt a command that was taken.

Each reset is synchronous to its own clock. ``rst_n`` is the reset of the expander's core
datapath, so the CXL transaction layer and both memory controllers are reset with it and
transactions in flight are discarded on both sides. Miss, page-done, failure and error state
live in the ``clk`` domain as levels, so a register reset loses none of them and ``ctl_irq``
rises again after it. The interface specification gives what each reset leaves behind
(Batfish-PME interface, Resets).

Every flop is a scan flop (``SDFHx1``, which has only QN) in 16 chains, one clock per chain,
ordered by placement. The scan ports stand in the RTL with ``scan_out`` tied low, and the
flow stitches the chains after placement. Because a chain never mixes clocks, ``clk`` gets 15
chains and ``reg_clk`` one chain of its 186 flops. With the 23,662 flops of the current RTL
(runs route-2 to run4) the ``clk`` chains hold 1,565 or 1,566 flops each; the frozen RTL had
23,896 flops and chains of 1,580 or 1,581 (run place-9ae7c17). In ``shift`` both clock ports
run at 10 ns and ``scan_en`` and ``test_mode`` are held by case analysis.

Each clock port gets one balanced tree. The SRAMs hang on the ``clk`` tree behind a buffer
each, the subtrees behind clock gates are delayed to the mean latency of the ungated flops,
and the ``reg_clk`` tree is delayed at its root to the same mean, so that the two clocks
meet on the shared edge with no skew between them beyond the tree's own. On run15's
extracted wires the two means are equal at SS, and the ``clk`` flops see the clock from
272.7 to 352.0 ps, within the project's limits of 400 ps of insertion and 80 ps of flop skew
(Batfish-PME flow, Own checks). Route-2 had read 460.7 ps and 178.9 ps before the gates were
cloned per flop group.

Floorplan
---------

The outline is an L: the management core complex takes the northeast quarter of the bounding
box. The data flow sets the rest.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Pins
   * - West edge, full height
     - Host skid registers and DRS output registers
     - ``host_*``, inputs in the lower part, outputs above them
   * - Northwest leg
     - Control registers, remap SRAMs and lookup stages, host read tracker
     - ``ctl_*`` on the notch's west inner edge, near the corner
   * - Southwest, around the inner corner
     - Mirror SRAMs, window table, copier
     -
   * - South edge
     - Near queue SRAMs in facing pairs, pin edges toward the logic
     - ``near_*`` between the two queues
   * - Southeast leg
     - Far queue SRAMs along the east edge
     - ``far_*`` on the east edge below the notch
   * - Notch's south inner edge
     -
     - clocks, resets, ``test_mode``, ``scan_*``, next to the inner corner

Each tier port has 1,116 pins. The far port gets only the east
edge below the notch, so its pins use both horizontal layers (M4 and M6). About 1,150 long
wires cross the leg below the notch, so the plan keeps a macro-free corridor at least 40 um
tall running east and west there, with the far queue's register slice at the corner. The
outline leaves 51 um (run trial-3). Signals are routed on M2 to M7, and M8 and M9 carry only
power. The SRAMs have all signal pins on one edge on M4, so they are never rotated by 90
degrees; each queue is a block of facing pairs (R0 beside MY) around shared pin channels. The
52% starting utilization is measured on the L-shaped core, and it read 52.1% in runs
place-9ae7c17, route-1 and run4. The outline of the RTL freeze is kept for later RTL changes,
because the die area is a limit, so the mends since then fill 54.4% of it (run20). The
floorplan stage and the floorplan check accept 50% to 56%.

The planned size was first put at 50,000 cells, before the RTL existed. The first synthesis of
the full RTL counted 122,083 cells, 30,128 of them flops (run trial-1), and about 10,000 of
those flops were in a copier that kept every slot's frames. With a queue of started pages in
its place and ``COPY_OUTSTANDING`` at 16, the netlist held 92,551 cells after scan, 23,648 of
them flops, and 103,301 after repair (run trial-3). That is still twice the first estimate,
because the datapath is a line wide. About 23,600 flops hold 512-bit lines in the host and
replay registers, the pipeline stages, the DRS path, the tier ports' read inputs, the copier
and the queues' registers, and each is a cell with an inverter beside it, since ``SDFHx1`` has
only QN. The size target was therefore corrected to about 100,000 cells at ``COPY_OUTSTANDING``
16, and the die limit of 59,100 um2 was set from the outline at the RTL freeze (a 243.0 um
square bounding box, run route-1). The flow keeps that outline for every later netlist.

The flow, the derivation of the outline and the per-stage margins are in the flow document
(Batfish-PME flow, sections Floorplan and Margins per stage).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Setup at SS
     - 1,176 ps less 35 ps uncertainty, with 5% OCV on cells and nets; SRAM clock to output
       218 ps, 240 ps with the 10% derate
   * - Port delays
     - host 530 ps, near 470 ps, far 650 ps, AXI4-Lite 940 ps of the 2,352 ps register clock;
       every port is registered close to its pin
   * - Far outputs
     - 1,176 - 650 - 35 = 491 ps for clock to output and the pin driver, counted from the
       mean clock arrival at the registers, so port output flops are not behind clock gates
       and are balanced with the rest of the tree
   * - Write latency
     - 12 cycles; the pipeline uses 9 on the far port
   * - Copier
     - one line a cycle while the tier round trip (AR handshake to R handshake) is at most
       ``COPY_OUTSTANDING`` cycles; the table holds ``COPY_OUTSTANDING`` plus the copier's
       own register stages
   * - Size
     - about 100,000 cells at ``COPY_OUTSTANDING`` 16, and a die of at most 59,100 um2 (the
       243.0 um square bounding box of the L at the RTL freeze)
   * - SLVT
     - at most 32% of cells
   * - Static IR drop
     - 3% per rail, with 3 mW per SRAM

These are the plan's targets. On run15, the routed run of release 1.0, setup is met by
0.1 ps at SS and hold by 2.7 ps at FF in the sign-off's timing on extracted parasitics, and
the static IR drop reads 2.25% on ``VDD`` and 1.95% on ``VSS``. Run15 counted 118,842 cells
in the final database, 4.2% of them SLVT, on a die of 58,525 um2, and its sign-off bench
measured a write latency of 9 cycles. Run copy-rate held 1000 lines per 1000 cycles at
``COPY_OUTSTANDING`` 16 and 48. The run records hold every figure with its run
(Batfish-PME runs).
