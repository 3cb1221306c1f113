Batfish-PME integration notes
=============================

Batfish-PME is delivered as one hardened block with its GDS, LEF, Liberty, netlist, SPEF and
SDC. The chip around it must provide the clocks, resets, port behaviour and supplies below,
and the ports and registers are in the interface specification (Batfish-PME interface).

Clocks
------

``clk`` runs at 850 MHz. ``reg_clk`` runs at 425 MHz and must be divided from ``clk`` by the
clock controller so that every rising edge of ``reg_clk`` coincides with a rising edge of
``clk`` at the block's pins, within the clock skew budget of the block's SDC. The block moves
commands and status between the two domains on the shared edge without synchronizers, so a
``reg_clk`` that is not in phase with ``clk`` breaks the control path. No other clock
relation is allowed.

In scan shift both clock ports are driven at 10 ns from the tester clock.

The clock arrives at the port registers as below, measured on run15's final database with
extracted wires (``scripts/clock_trees.tcl``, latency from the clock pin, midway between early
and late arrival). The chip's own clock tree must deliver ``clk`` and ``reg_clk`` to the pins
with the skew that the block's SDC allows, and the top's timing adds these latencies. The
port registers keep within 42.3 ps of the mean at SS in the sign-off's clocks group (run15;
the limit is 58.8 ps; run13 33.7 ps). Earlier runs had the south port registers
(``near_wdata``) as the late end: 99.3 ps after the mean in run10, 50.3 ps in run11 and 50.0
ps in run12.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS mean (range)
     - FF mean (range)
   * - ``clk``
     - 4,791
     - 310.9 ps (287.5 to 350.1)
     - 191.0 ps (176.0 to 211.0)
   * - ``reg_clk``
     - 34
     - 310.8 ps (309.6 to 312.8)
     - 188.7 ps (187.0 to 190.8)

Resets
------

``rst_n`` is the reset of the expander's core datapath. The CXL controller's transaction layer
and both memory controllers' AXI ports must be reset with it, in the same cycles, because the
block discards every transaction in flight on its host and tier ports. Host requests accepted
before the reset get no response; the transaction layer must drop their tags. Both resets are
synchronous to their own clocks and must be driven from registers in that clock's domain.

``reg_rst_n`` may be asserted alone, for example when the management core restarts. Host
traffic continues with the translations the block has. Firmware must then read ``MISS``,
``DONE*``, ``FAILED*`` and ``ERROR`` again, since ``ctl_irq`` rises again for whatever is pending.

The block times both resets as ordinary inputs of their clock. ``rst_n`` must arrive within
0.2 ns after the ``clk`` edge at the pin, and ``reg_rst_n`` within 0.4 ns after the
``reg_clk`` edge, which a flop beside the block with a short wire meets.

Test
----

Every flop is a scan flop, stitched into 16 chains by placement, one clock each: chains 0 to
14 on ``clk`` (1,565 or 1,566 flops each) and chain 15 on ``reg_clk`` (186 flops). These are
the 23,662 flops of the RTL since commit f597ccd (runs route-2 to run4). Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. ``SDFHx1`` stores its scan input and drives
its inverse, so each chain inverts once per flop, and the tester must expect the pattern it
shifted in inverted after an odd number of flops. ``scan_en`` selects shift, and
``test_mode`` opens every clock gate. In functional mode both must be held at 0 and the
``scan_in`` inputs are ignored. In shift mode every port is timed at 10 ns with 4 ns of input
and output delay.

Pins and outline
----------------

The block is an L: a square of 243.0 um with the northeast quarter cut away for the
management core, the outline of the RTL freeze. The notch must stay free of the block's
wiring; the LEF leaves it open.
Pins sit on the edge of their interface. The host, control, clock and test pins are in port
order (each bus from bit 0 upwards). Each tier port's pins are in data-flow order: the write
channel (``w``) first, then ``aw``, ``b``, ``ar`` and the read channel (``r``) last, each in port
order within it, so the write data sits next to the tier's queue, which it comes out of
(the bottom of the east edge for the far tier, the west end of the south span for the near
tier), and the read data, which goes into the core, at the other end (for the far tier, above
the far queue, facing the corridor):

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
   * - host
     - west, inputs in the lower part and outputs above them
     - M4, M6
   * - near tier
     - south, between the two queues
     - M3, M5, M7
   * - far tier
     - east, below the notch
     - M4, M6
   * - control
     - the notch's west inner edge, upwards from the inner corner
     - M4, M6
   * - clocks, resets and test
     - the notch's south inner edge, next to the inner corner
     - M5, M7

Host port
---------

The transaction layer must merge partial writes into full lines before the block: the write
queues have no byte mask, and a MemWrPtl that reaches the block is completed but dropped and
flagged as ``PARTIAL_WRITE``. The NDR opcode is always Cmp and the DRS opcode always MemData;
the transaction layer adds them. A Req and a RwD can both be accepted in one cycle, and the
block looks up one request per cycle (Batfish-PME interface, Host port).

Tier ports
----------

Each tier port is an AXI4 master without AWLEN, AWSIZE, AWBURST, WSTRB, WLAST, AWID and BID,
and without ARLEN, ARSIZE and ARBURST. The memory controller must take the AXI defaults for
them: one 64-byte beat, INCR, all strobes set, write ID 0. Two properties of the memory
controller are relied on:

- B responses return in the order of the writes.
- A read issued after the B response of a write to the same line returns that write's data.

Read IDs may complete in any order. Reads with ID bit 6 set are the copier's.

Firmware
--------

- Remap entries are filled with ``REFILL``; pages are moved only with ``START`` and ``END``.
  Both ways of a set must never hold the same tag, and an ``END`` must name the slot in which
  its page migrates.
- Wait for ``STATUS.BUSY`` to clear before writing the next command; a ``CMD_OP`` write while
  busy, or one that meets a core reset, gets SLVERR and is ignored.
- Switch a page with ``END`` only once its ``DONE`` bit is set and its ``FAILED`` bit is
  clear, and give ``END`` the destination as the final translation. For a failed or cancelled
  page give the source. ``END`` completes only after the slot's outstanding copier reads, its
  destination writes and all earlier host reads have finished, so the source frame can be
  reused as soon as ``BUSY`` clears. Read the slot's ``FAILED`` bit once ``BUSY`` clears: it is
  set if a destination write that the ``END`` waited for was answered with an error, and that
  line then reads back as an error.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, and its pins are its M9 straps, 22 per net at a
10.8 um pitch, 2.0 um wide. The top must feed them along their length from its own M9 or
above. The block's static IR-drop budget is 3% of the supply per rail, with the
specification's 3 mW per SRAM; the chip's own grid drop adds to it, so the chip's share is
what remains of its total budget.

The grid that the flow builds (``sram_m7``) reads 15.8 mV (2.25%) on ``VDD`` and 13.7 mV
(1.95%) on ``VSS`` in the sign-off's static analysis of run15's final database (run5 and
run10 to run13 the same), fed over the 22 M9 pins of each net. The flow's own estimate on a
placed database had given 15.50 mV and 13.52 mV (trial grid-2).

In the workload run's mixed phase the sign-off's power analysis of run15 gives 204.4 mW at
TT: 165.4 mW in the 22 SRAMs and 39.1 mW in standard cells, 13.6 mW of the total in the
sign-off's clock group. The SRAM figure rests on their typical-only models and the
specification's 3 mW for each SRAM, so it is an estimate. Run5, run10, run12 and run13 gave
204.5 to 204.7 mW. Leakage at SS is several times that at TT.

Hand-off views
--------------

``make handoff`` writes the views of the final database into ``build/batfish_pme/handoff``.
None of them is committed; each rebuilds from the final database. ``make signoff`` builds
them, and in run15 every read-back check passed. The LEF reads back with its 3,543 pins and
the notch clear, and each Liberty has 1,750 setup and 1,750 hold arcs and 1,779 clock arcs.
The 13 pins without arcs are ``scan_en`` and ``test_mode``, which func mode holds constant,
the two supplies, the constant response bits ``ctl_bresp[0]`` and ``ctl_rresp[0]``, the
unread ``ctl_wdata[30:26]`` and the constant ``far_arid[5]`` and ``near_arid[5]``. Each
corner's timing view is written in a session of its own, so the fast view never carries the
slow corner's delays.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made and checked
   * - ``batfish_pme.gds``
     - streamed from the final database with the kit's cell and SRAM layouts
       (``make gds``); sign-off's DRC and LVS read it
   * - ``batfish_pme.lef``
     - OpenROAD's abstract, with the obstructions over the bounding box redrawn as the L so
       that the notch stays open; read back in a fresh session, which must find a pin for
       every port and no obstruction in the notch
   * - ``batfish_pme.v``, ``batfish_pme.pg.v``
     - the final netlist without fill, tap and other physical cells, and the same with every
       cell and supply pin for LVS
   * - ``batfish_pme.spef``
     - extracted with the kit's rules; it must hold a net for every routed signal net
   * - ``batfish_pme_SS.lib``, ``batfish_pme_TT.lib``, ``batfish_pme_FF.lib``
     - timing models of the functional mode, each written in a session of its own with only
       that corner loaded, so that the fast view keeps the fast delays. The SDC is read
       without its driving cells, which would otherwise be counted into every arc. Each model
       is read back by OpenSTA and must have a pin for every port and setup, hold and
       clock-to-output arcs
   * - ``batfish_pme_func_*.sdc``, ``batfish_pme_shift_*.sdc``
     - constraints per mode and corner, as the timer wrote them with the trees built

The models carry no derate, port delay or load of the block's SDC, so the chip applies its
own. The flow library's cell lists (don't-use, clock, hold, tie, tap and filler cells) are
generated from the installed kit by ``flow/kit/asap7.tcl`` (Batfish-PME flow, Technology
set-up and cell lists).
