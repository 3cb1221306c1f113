Batfish-PME interface
=====================

Batfish-PME sits between the CXL controller's transaction layer and two AXI4 memory
controllers, the near tier (DDR5) and the far tier. It translates every host line address
to a tier and a frame, keeps host traffic coherent while firmware moves a page between the
tiers, and copies the page's lines in the background. This document gives what is seen at
the ports and registers, fully enough to build a testbench from it.

All ports except ``ctl_*`` are sampled on the rising edge of ``clk``. The ``ctl_*`` port
and ``ctl_irq`` are sampled on the rising edge of ``reg_clk``. Every handshake is
valid/ready: a transfer happens on an edge at which both are high, and a valid, once
asserted, stays asserted with its payload stable until the transfer.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``
   * - ``reg_clk``
     - in
     - Register clock, 425 MHz, divided from ``clk``; each rising edge coincides with a
       rising edge of ``clk``
   * - ``reg_rst_n``
     - in
     - Register reset, active low, synchronous to ``reg_clk``
   * - ``test_mode``
     - in
     - Held low in functional mode
   * - ``scan_en``
     - in
     - Scan shift enable, held low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains

Addresses
---------

Host addresses are line addresses: ``host_*_addr`` carries byte address bits 37:6 of the
256 GiB device space. A page is 4 KiB, so a host line address splits into:

.. list-table::
   :header-rows: 1

   * - Bits of the line address
     - Field
   * - 31:6
     - host page number (26 bits)
   * - 13:6
     - remap set (8 bits)
   * - 31:14
     - remap tag (18 bits)
   * - 5:0
     - line within the page

A translation maps a host page to a tier (0 near, 1 far) and a 26-bit frame. The tier line
address is ``{frame, line}``, and it appears on ``*_awaddr[37:6]`` and ``*_araddr[37:6]``.
Byte address bits 5:0 are zero and are not ports.

Host port
---------

The host port carries CXL.mem M2S Req and RwD in and S2M NDR and DRS out, with 512-bit data.
Each channel has a skid buffer of two requests, so a Req and a RwD can be accepted in the same
cycle. The lookup takes one request per cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - M2S Req handshake
   * - ``host_req_opcode[3:0]``
     - in
     - M2S Req opcode
   * - ``host_req_tag[15:0]``
     - in
     - Request tag, returned in the response
   * - ``host_req_addr[31:0]``
     - in
     - Line address
   * - ``host_rwd_valid``, ``host_rwd_ready``
     - in, out
     - M2S RwD handshake
   * - ``host_rwd_opcode[2:0]``
     - in
     - M2S RwD opcode
   * - ``host_rwd_tag[15:0]``, ``host_rwd_addr[31:0]``
     - in
     - Tag and line address
   * - ``host_rwd_data[511:0]``
     - in
     - Full line of write data
   * - ``host_ndr_valid``, ``host_ndr_ready``
     - out, in
     - S2M NDR handshake; every NDR is a Cmp
   * - ``host_ndr_tag[15:0]``
     - out
     - Tag of the completed request
   * - ``host_drs_valid``, ``host_drs_ready``
     - out, in
     - S2M DRS handshake; every DRS is a MemData
   * - ``host_drs_tag[15:0]``
     - out
     - Tag of the read
   * - ``host_drs_poison``
     - out
     - The tier answered the read with an error; the data is not valid
   * - ``host_drs_data[511:0]``
     - out
     - Read data

The NDR and DRS opcodes are constant (Cmp and MemData), so they are not ports. The
transaction layer adds them.

Opcodes
~~~~~~~

Each M2S opcode gets the response that CXL.mem requires of it, or none. Opcodes that the
engine does not carry out are dropped after the response, and set a bit in ``ERROR``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Opcode
     - Code
     - Engine action
     - Response
     - ``ERROR`` bit
   * - Req
     - MemRd
     - 0001
     - read
     - DRS
     - none
   * - Req
     - MemRdData
     - 0010
     - read
     - DRS
     - none
   * - Req
     - MemSpecRd
     - 1000
     - dropped (a hint)
     - none
     - none
   * - Req
     - MemInv, MemInvNT, MemClnEvct
     - 0000, 1001, 1010
     - dropped
     - NDR Cmp
     - ``REQ_OPCODE``
   * - Req
     - MemRdFwd, MemWrFwd, any other code
     - 0011, 0100, others
     - dropped
     - none
     - ``REQ_OPCODE``
   * - RwD
     - MemWr
     - 001
     - full-line write
     - NDR Cmp
     - none
   * - RwD
     - MemWrPtl
     - 010
     - dropped (partial writes are merged before the engine)
     - NDR Cmp
     - ``PARTIAL_WRITE``
   * - RwD
     - BIConflict, any other code
     - 100, others
     - dropped
     - none
     - ``RWD_OPCODE``

Dropped opcodes are decided at acceptance and never reach the lookup, so they never miss. A
dropped opcode is answered, and sets its ``ERROR`` bit, only after every request accepted
before it has left the skid buffers, so a request held ahead of it also delays the answer. A
read returns one DRS with the read's tag. A MemWr returns one NDR Cmp with its tag once the
write is in every write queue that it needs, because every later read sees it from then on.
Responses may return in any order; the host matches them by tag.

Order of host requests
~~~~~~~~~~~~~~~~~~~~~~

Host requests are ordered by their acceptance at the host port. A request accepted in an
earlier cycle is ordered before one accepted later. When a Req and a RwD are accepted in the
same cycle, the RwD is ordered first. The outcomes for requests that meet on one line are:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write W, then read R of the same line
     - R returns W's data (or that of a later write ordered before R)
   * - Read R, then write W of the same line
     - R returns the data from before W. W is held in the engine until R's data has
       returned from the tier, because AXI lets a write overtake an outstanding read.
   * - Two writes to one line
     - The later one wins, on both tiers of a migrating page
   * - Read of a line that was never written
     - The tier's content at the translated address
   * - Requests to different lines
     - No order between their responses

A read returns the data of the last write ordered before it. This holds across migrations: a
host read of a migrating page returns the same data as if the page had not moved.

Remap misses
~~~~~~~~~~~~

A request whose page has no valid translation is held. ``MISS`` shows its page number and
``STATUS.MISS`` is set. The host port stops accepting new requests once its buffers are full.
Firmware resolves the miss with a command (normally ``REFILL``). Every command that is applied
restarts the held request and every request behind it from the lookup, in their original
order. A request that misses again sets ``MISS`` again.

Near and far tier ports
-----------------------

Each tier port is an AXI4 master with 512-bit data. Writes use one ID and one beat; reads
carry a 7-bit ID. The signals that AXI4 lets a master leave out take their defaults at the
memory controller: AWLEN and ARLEN 0, AWSIZE and ARSIZE 6 (64 bytes), AWBURST and ARBURST
INCR, WSTRB all ones, WLAST 1, AWID and BID 0. The ``far_*`` ports are the same as the
``near_*`` ports below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``near_awvalid``, ``near_awready``
     - out, in
     - Write address handshake
   * - ``near_awaddr[37:6]``
     - out
     - Tier line address
   * - ``near_wvalid``, ``near_wready``
     - out, in
     - Write data handshake
   * - ``near_wdata[511:0]``
     - out
     - Full line
   * - ``near_bvalid``, ``near_bready``
     - in, out
     - Write response handshake; responses return in write order
   * - ``near_bresp[1:0]``
     - in
     - OKAY (00) or an error (10, 11)
   * - ``near_arvalid``, ``near_arready``
     - out, in
     - Read address handshake
   * - ``near_arid[6:0]``
     - out
     - Read ID. Bit 6 is set for copier reads. The memory controller may return reads with
       different IDs in any order.
   * - ``near_araddr[37:6]``
     - out
     - Tier line address
   * - ``near_rvalid``, ``near_rready``
     - in, out
     - Read data handshake
   * - ``near_rid[6:0]``
     - in
     - ID of the read
   * - ``near_rdata[511:0]``
     - in
     - Read data
   * - ``near_rresp[1:0]``
     - in
     - OKAY (00) or an error (10, 11)

Each tier has one write queue of 128 lines that holds host and copier writes in the order of
their arrival, so they never reorder on the tier. The engine raises AWVALID and WVALID of a
line in the same cycle.

The engine relies on two properties of the memory controller: writes complete (B) in order,
and a read issued after the B of a write to the same line returns that write's data. It does
not assume any order between a read and a write that are outstanding together, so it never
lets a read and a write of one line overlap on a tier.

Control port
------------

The control port is an AXI4-Lite slave on ``reg_clk`` with 32-bit data. Addresses are word
addresses (byte address bits 11:2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ctl_awvalid``, ``ctl_awready``, ``ctl_awaddr[11:2]``
     - in, out, in
     - Write address
   * - ``ctl_wvalid``, ``ctl_wready``, ``ctl_wdata[31:0]``, ``ctl_wstrb[3:0]``
     - in, out, in, in
     - Write data and byte strobes
   * - ``ctl_bvalid``, ``ctl_bready``, ``ctl_bresp[1:0]``
     - out, in, out
     - Write response: OKAY, or SLVERR for an unmapped address, a read-only register or a
       refused ``CMD_OP`` write
   * - ``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr[11:2]``
     - in, out, in
     - Read address
   * - ``ctl_rvalid``, ``ctl_rready``, ``ctl_rdata[31:0]``, ``ctl_rresp[1:0]``
     - out, in, out, out
     - Read data: OKAY, or SLVERR and zero data for an unmapped address
   * - ``ctl_irq``
     - out
     - Level interrupt

The port handles one write and one read at a time. A write needs both its address and its
data; they may arrive in either order or together.

Registers
~~~~~~~~~

Byte offsets. Bits not listed read as zero and ignore writes. A write applies only the bytes
whose strobe is set, except ``CMD_OP`` and ``ERROR``, which act on every write whatever its
strobes, including a write with no strobe set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42460001
     - Block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY`` (a command is pending or running), bit 1 ``MISS``, bit 2 ``DONE``
       (some slot is done), bit 3 ``ERROR`` (some ``ERROR`` bit is set)
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0x7
     - bit 0 miss, bit 1 page done, bit 2 error
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``REQ_OPCODE``, bit 1 ``PARTIAL_WRITE``, bit 2 ``RWD_OPCODE``, bit 3
       ``READ_ERROR`` (a host read was answered with an error), bit 4 ``WRITE_ERROR`` (a
       write to a page that is not migrating was answered with an error), bit 5
       ``COMMAND_REFUSED``
   * - 0x010
     - ``MISS``
     - RO
     - 0
     - bit 31 valid, bits 25:0 page number of the held request (zero while bit 31 is clear)
   * - 0x020
     - ``CMD_INDEX``
     - RW
     - 0
     - bits 7:0 set, bit 8 way, bits 22:16 slot
   * - 0x024
     - ``CMD_TAG``
     - RW
     - 0
     - bits 17:0 tag
   * - 0x028
     - ``CMD_FRAME``
     - RW
     - 0
     - bits 25:0 frame, bit 31 tier
   * - 0x02C
     - ``CMD_DEST``
     - RW
     - 0
     - bits 25:0 destination frame, bit 31 destination tier
   * - 0x030
     - ``CMD_OP``
     - WO
     - 0
     - bits 2:0 command: 1 ``REFILL``, 2 ``INVALIDATE``, 3 ``START``, 4 ``END``
   * - 0x040 to 0x04C
     - ``DONE0`` to ``DONE3``
     - RO
     - 0
     - bit i of ``DONEk`` is slot 32k+i: the slot's page has finished (copied, or failed)
   * - 0x050 to 0x05C
     - ``FAILED0`` to ``FAILED3``
     - RO
     - 0
     - bit i of ``FAILEDk``: the slot's page has failed, or, after ``END``, a write on the
       slot's destination tier that the ``END`` waited for was answered with an error
   * - 0x060 to 0x06C
     - ``ACTIVE0`` to ``ACTIVE3``
     - RO
     - 0
     - bit i of ``ACTIVEk``: the slot holds a migration

``MISS``, ``DONE*``, ``FAILED*``, ``ACTIVE*``, ``ERROR`` and the ``BUSY`` state of a taken
command live in the ``clk`` domain, so a register reset loses none of them.
``ctl_irq`` is ``(IRQ_ENABLE[0] & STATUS.MISS) | (IRQ_ENABLE[1] & STATUS.DONE) |
(IRQ_ENABLE[2] & STATUS.ERROR)``, registered on ``reg_clk``.

Commands
~~~~~~~~

Firmware writes ``CMD_INDEX``, ``CMD_TAG``, ``CMD_FRAME`` and ``CMD_DEST`` and then
``CMD_OP``. A ``CMD_OP`` write while ``BUSY`` is set, with a code that is not a command, or
dropped by a core reset (see Resets) gets SLVERR and is ignored without setting
``COMMAND_REFUSED``. Any other ``CMD_OP`` write
gets OKAY, and a command that the table below refuses sets ``COMMAND_REFUSED`` instead of
acting. ``CMD_OP`` reads as zero. The engine copies the ``CMD_*`` registers when it takes the
command, so firmware may write them again while ``BUSY`` is set. ``BUSY`` is set from the
write's response on (the engine may take the command before that response). The engine stops
taking new host requests into the lookup, waits until every request already past the lookup
has entered its write queues or has been sent to a tier, applies the command in that gap, and
restarts. ``BUSY`` clears when the command is complete. Each command acts between two host
requests in lookup order: a request sees either none or all of it.

.. list-table::
   :header-rows: 1

   * - Command
     - Refused (``COMMAND_REFUSED``, no effect) when
     - Effect
     - Complete when
   * - ``REFILL``
     - the way holds a migrating page
     - The way of the set gets tag, tier and frame and becomes valid
     - applied
   * - ``INVALIDATE``
     - the way holds a migrating page
     - The way of the set becomes invalid
     - applied
   * - ``START``
     - the slot is active, the way holds a migrating page, the destination tier equals the
       source tier, or 16 started pages already wait behind the page that the copier is copying
     - The way of the set gets tag and the source tier and frame (``CMD_FRAME``), valid and
       migrating in this slot. The slot becomes active with the destination of ``CMD_DEST``,
       its copied and written bitmaps are cleared, and its ``DONE`` and ``FAILED`` bits clear.
       The copier queues the page.
     - applied
   * - ``END``
     - the slot is not active, or the way does not hold a migrating page
     - The way must hold the page that migrates in this slot. An ``END`` that names a page
       migrating in another slot is forbidden, and its outcome is undefined. The way of the
       set gets tag, tier and frame of the final translation (normally the destination, or the
       source after a failure or to cancel) and stops migrating. The slot becomes inactive and
       its ``DONE`` and ``FAILED`` bits clear. The copier stops the slot and drops its
       outstanding reads. If a write of the page on the slot's destination tier that the
       ``END`` waits for is answered with an error, the slot's ``FAILED`` bit is set at
       completion and ``DONE`` stays clear. Such an error on the source tier is not reported.
     - the slot has no copier read outstanding, every write accepted on either tier up to
       then has its B response, and every host read sent to a tier before the command
       was applied has returned

Firmware must not give both ways of a set the same tag. If it does, the lookup uses way 0.

``END`` carries the final translation so that the page changes tier in one step. Between
``START`` and ``END`` the page is migrating: host writes go to both tiers and host reads go to
the source tier, or to the destination tier once the line has been copied, as long as the page
has not failed and no write to that line is waiting for its B response on the destination.
The check is hashed, so a write of another line can also send the read to the source.

A page is done when each of its 64 lines has been copied or written by the host, the slot has
no copier read outstanding, and the newest write accepted on the destination tier at that
moment has its B response. A line counts as written once a host write of it has passed the
lookup, even while that write still waits to enter its queues. Later host writes do not delay
it. Any error response to a copier read, or to a write of the page on either tier, marks the
page failed at once. The copier then picks no further line of the page, and the failed page is
done once the slot has no copier read outstanding and the newest write accepted on the
destination tier at that moment has its B response. A page that fails before the copier
reaches it is not read at all. ``FAILED`` can therefore read 1 before ``DONE``, and firmware
switches only pages that are done and not failed.

The copier handles the queued pages in order and sustains one line per cycle while the tier's
round trip, from AR handshake to R handshake, stays within ``COPY_OUTSTANDING`` cycles
(16 in this build). Lines that the host has written are not copied.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - Left behind
   * - ``rst_n``
     - ``host_req_ready``, ``host_rwd_ready``, ``host_ndr_valid``, ``host_drs_valid``, every
       tier valid and ready output, ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` are
       low.
     - Every translation invalid, no slot active, every ``DONE`` and ``FAILED`` bit clear, no
       miss, no error, empty queues, copier idle.
       Requests accepted before the reset get no response, and transactions in flight on the
       tier ports are discarded on both sides, because the transaction layer and both memory
       controllers are reset with ``rst_n``. A command pending or running is dropped and
       ``BUSY`` clears. The control registers keep their values.
   * - ``reg_rst_n``
     - ``ctl_awready``, ``ctl_wready``, ``ctl_arready``, ``ctl_bvalid``, ``ctl_rvalid`` and
       ``ctl_irq`` are low. The host and tier ports keep working with the translations they
       have.
     - ``CMD_*`` are zero and ``IRQ_ENABLE`` is 0x7. A ``CMD_OP`` that the engine has not yet
       taken is dropped; a command already taken completes. ``MISS``, ``DONE*``,
       ``FAILED*``, ``ACTIVE*`` and ``ERROR`` are kept, so ``ctl_irq`` rises again after the
       reset if any of them is pending.

The host port's ready and valid outputs are gated by ``rst_n`` directly. They drop in the
first cycle in which ``rst_n`` is low, and the host port can take a transfer at the first
``clk`` edge at which ``rst_n`` is sampled high again. The tier ports' outputs come from
registers, so they drop at the first ``clk`` edge at which ``rst_n`` is sampled low; a
transfer on that edge is discarded on both sides, since the memory controllers are reset with
it. The control port gates its outputs with ``reg_rst_n`` in the same way on ``reg_clk``. It
sees ``rst_n`` through a ``reg_clk`` register, so it closes at the first ``reg_clk`` edge at
which ``rst_n`` is sampled low and can take a transfer again at the ``reg_clk`` edge after the
first ``reg_clk`` edge at which ``rst_n`` is sampled high. ``rst_n`` must therefore stay low
for at least two ``clk`` cycles. A ``CMD_OP`` write that the port holds, in whole or in part,
at the edge at which it closes, or takes at that edge, is dropped and gets SLVERR, also when
its other half arrives after the reset. An ``ERROR`` write there gets OKAY and clears nothing,
since the reset clears ``ERROR``, and writes of the other registers are carried out.
The first host request after ``rst_n`` misses, because every translation is invalid.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - Host requests
     - one per cycle
     - every lookup hits and no stage waits
   * - Copy rate
     - 1000 lines per 1000 cycles
     - tier round trip at most ``COPY_OUTSTANDING`` cycles, tier ports always ready
   * - Write latency
     - at most 12 cycles
     - from the ``host_rwd`` handshake to the AW and W handshakes on every tier that the write
       needs; queues empty, tier ports ready, no command pending, no host read of the line
       outstanding, and no copier read outstanding on a tier that the write needs
