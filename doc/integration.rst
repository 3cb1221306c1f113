Batfish-PME integration notes
=============================

Batfish-PME is delivered as one hardened block with its GDS, LEF, Liberty, netlist, SPEF and
SDC. This note lists what the chip around it must provide. The ports and registers are in the
interface specification (Batfish-PME interface).

Clocks
------

``clk`` runs at 850 MHz. ``reg_clk`` runs at 425 MHz and must be divided from ``clk`` by the
clock controller so that every rising edge of ``reg_clk`` coincides with a rising edge of
``clk`` at the block's pins, within the clock skew budget of the block's SDC. The block moves
commands and status between the two domains on the shared edge without synchronizers, so a
``reg_clk`` that is not in phase with ``clk`` breaks the control path. No other clock
relation is allowed.

In scan shift both clock ports are driven at 10 ns from the tester clock.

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

Host port
---------

The transaction layer must merge partial writes into full lines before the block: the write
queues have no byte mask, and a MemWrPtl that reaches the block is completed but dropped and
flagged as ``PARTIAL_WRITE``. The NDR opcode is always Cmp and the DRS opcode always MemData;
the transaction layer adds them. The block accepts one request per cycle in total over Req and
RwD.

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
- Wait for ``STATUS.BUSY`` to clear before writing the next command; a ``CMD_OP`` write while
  busy gets SLVERR and is ignored.
- Switch a page with ``END`` only once its ``DONE`` bit is set and its ``FAILED`` bit is
  clear, and give ``END`` the destination as the final translation. For a failed or cancelled
  page give the source. ``END`` completes only after the slot's outstanding copier reads, its
  destination writes and all earlier host reads have finished, so the source frame can be
  reused as soon as ``BUSY`` clears.

Power
-----

The block's static IR-drop budget is 3% of the supply per rail, measured with 3 mW per SRAM at
full activity. The chip's own grid drop adds to it.

The block's supplies are its M8 and M9 straps, and its pins are the 11 M9 straps of each net.
On those pins alone the first routed layout drops 6.85% on VDD and 5.66% on VSS at the far
queue's SRAMs (run route-1), so the block does not yet meet its own share.

Hand-off views
--------------

``make handoff`` writes the views of the final database into ``build/batfish_pme/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Note
   * - ``batfish_pme.lef``
     - abstract with the notch left open, so the management core's corner and the ``ctl_*``
       pins on its edges stay free
   * - ``batfish_pme.v``, ``batfish_pme.pg.v``
     - netlist, and the same with every cell and supply pin for LVS
   * - ``batfish_pme.spef``
     - extracted with the kit's rules
   * - ``batfish_pme_SS.lib``, ``batfish_pme_FF.lib``
     - timing models, each written in a session of its own corner, from the functional SDC
       without driving cells; the SDC's derates, port delays and loads are not in them, so the
       chip applies its own
   * - ``batfish_pme_func_*.sdc``, ``batfish_pme_shift_*.sdc``
     - constraints per mode and corner, as the tool wrote them with the tree built
