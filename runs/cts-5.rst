Runs cts-5 to cts-9: clock gates and the fitted clock RC
========================================================

Route-1 built the tree on an M5 clock wire of 19 ohm/um, while its routed clock nets
extracted far higher, and each of its 160 clock gates drove a 64-bit slice spread along the
datapath, up to 150 um wide. These runs rebuilt the tree on the fitted RC with the gates
cloned into compact groups. All start from the netlist of route-1 (RTL of 0857089) with the
placement changes of commit 40f3311 (port registers pulled to their edge, gates cloned) and
stop after the tree stage, on placement parasitics at SS and FF, 4 threads.

cts-5: the tree builder alone on the fitted RC
----------------------------------------------

With the clock RC of the first fit (59.8 ohm/um) and 199 gate copies (at most 40 um of flops
each), the ungated flops came out at 500 to 513 ps. The tree builder treats gate clock pins
as macro sinks, builds them a tree of their own and delays the register tree at its root to
match::

    [INFO CTS-0011]  Clock net "clk" for macros has 199 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 13518 sinks.
         1    2.6   10.0   25.4   37.1 ^ delaybuf_61_clk/Y (BUFx16f_ASAP7_75t_L)
         ... nine delay buffers, 180 ps ...
         1    2.5    9.1   19.8  215.6 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)

The gates' clock pins were reached at 254 ps and the flops at 557 ps, so every enable path
lost 300 ps: -252.4 ps at SS into a host replay gate's ``ENA``. The fit was wrong for this
use: the placement estimate prices only trunk clock nets with the clock RC (leaf nets get
the signal RC), and trunk nets extract at 34.6 ohm/um while leaf nets on M2 and M3 extract
at 70.7. The generator now fits the clock value to trunk nets alone.

cts-6 to cts-8: gates hung in the register tree
-----------------------------------------------

Three runs took the gate clock pins off before the tree builder and hung each gate back in
the register tree, as many levels above the nearest ungated leaf as its own subtree was
deep. The register tree has few nets that high: 65 nets one level above the leaves, 33 at
two and 17 at three. Hung without a limit (cts-6), 45 host gates landed on one net of
141.7 fF and their clock arrived 360 ps late (hold -404.2 ps at FF). With at most four gates
a net (cts-7) and with a leaf buffer of our own after each of 483 gates and eight a net
(cts-8), the gates that found their nearby nets full went to distant ones, with wires of up
to 425 ps (hold -211.7 and -401.3 ps at FF).

These runs also met four faults of the tree builder on this machine. A second
``clock_tree_synthesis`` in one session stops in characterization (CTS-0065); ``-clk_nets``
finds no net that is cut off from its clock (CTS-0056); ``-repair_clock_nets`` in a run on
the gated nets alone buffered the unbuilt root net with a chain of 22 buffers; and dummy load
insertion crashed with signal 11 in ``placeDummyCell``. The flow now builds the trees in one
run with ``-dont_use_dummy_load``.

cts-9: the tree builder on compact gates
----------------------------------------

With 483 gate copies of at most 30 flops within 30 um and the trunk clock RC of 34.6 ohm/um,
the tree builder's own balance came out level, and only two delay buffers stayed at the
root::

    FLOW clock: ungated flops at 328.5 ps, gated at 326.5 ps, 0 root delay buffers bypassed
    FLOW clock: round 1, ungated flops at 330.6 ps, 146 delay buffers behind 142 of 483 clock gates
    FLOW 11_cts setup worst slack at SS: -104.3 ps, hold at FF: -76.2 ps, hold at SS: -77.6 ps

The gate clock pins are reached about 130 ps before their flops, the gate's own delay and its
two-level subtree, which an enable path must live with. The worst setup path (-104.3 ps) is
an enable from ``compare_page`` through a ``BUFx3`` with 24 loads and 207 ps of slew, which
the repair after the tree addresses. The step that cuts the root delay chain back to the
gated flops' mean stays in the flow, but bypassed nothing here.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock RC (ohm/um)
     - Gates
     - Ungated flops (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - cts-3 (route-1's tree)
     - 19.3 (M5)
     - 160
     - 320.6
     - -36.4
     - -70.4
   * - cts-5
     - 59.8
     - 199
     - 500.3 to 513.2
     - -252.4
     - -170.9
   * - cts-6
     - 59.8
     - 199, hung
     - 369.1
     - -270.2
     - -404.2
   * - cts-7
     - 34.6
     - 199, hung, 4 a net
     - 303.8
     - -90.5
     - -211.7
   * - cts-8
     - 34.6
     - 483, hung, own leaf
     - 291.2
     - -97.7
     - -401.3
   * - cts-9
     - 34.6
     - 483
     - 328.5
     - -104.3
     - -76.2

All figures are before the repair that follows the tree, on placement parasitics, with the
SRAMs' typical-only views, so they are estimates. The runs were made in scratch folders, not
by ``make``; the flow of commit 40f3311 holds cts-9's steps.
