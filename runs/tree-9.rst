Trial tree-9: gate delay buffers ahead of the clock pin, on run5's placement
============================================================================

Run5 missed both tree targets on extracted wires (insertion 413.2 ps against 400, flop spread
125.0 ps against 80), and the sign-off's port skew by 89.8 ps against 58.8. We timed run5's
final database on its SPEF at SS, as the clock tree check does, and split the flops by what
drives them. The ungated flops span 294.0 to 353.1 ps, so the register tree alone would meet
the spread. The gated subtrees make both ends.

The late end is 334 flops over 370 ps, all gated: 320 port registers in the near port's
skid slices (``gen_skid[0/1].gen_data[4..7]``) and 14 flops of two far-queue and pipeline
slices. Their gates sit 15 to 25 um away from the flops that they drive, and the ``ICGx1``
drives that wire itself:

.. list-table::
   :header-rows: 1

   * - Gate output wire
     - Gates
     - Gate delay (ps)
     - Gate output slew (ps)
     - Mean flop latency (ps)
   * - under 5 um
     - 459
     - 27.5
     - 30
     - 325.7
   * - 15 to 20 um
     - 11
     - 49.9
     - 82
     - 376.0
   * - 20 um and over
     - 5
     - 57.1
     - 98
     - 399.7

On the worst gate (``gen_skid[0].gen_data[7].u_gate.u_cell_split_2``) the gate takes 67.2 ps
with 120.4 ps of output slew over 24.6 um, and the flow's delay buffer behind it another
48.7 ps. The gate was placed at its flops; the tree builder moved it into rows already full
of pulled port registers, and the final legalization pushed it and the delay buffer out
again, after the gate balancing had measured the tree.

The early end is 58 flops under 290 ps, on the copier FIFO gates at the top of the die. The
gate tree reaches them over two trunk wires of 40 and 56 um, which the estimate prices about
40 ps slower than extraction, so the flow saw them on target and gave them no delay buffer.
The four clock slew pins (TT) are on two leaf nets whose routes detour: the leaf of
``s3_data_q[32]`` extracts at 27.2 fF over 27.1 um, about five times the fitted capacitance
per um.

Estimate against extraction
---------------------------

.. list-table::
   :header-rows: 1

   * - clk flops, min / mean / max (ps)
     - run5 11_cts, estimate
     - run5 16_final, extracted
   * - all
     - 315.2 / 340.7 / 417.6
     - 288.2 / 319.4 / 413.2
   * - ungated
     - 315.2 / 339.7 / 407.2
     - 294.0 / 312.8 / 353.1
   * - gated
     - 328.3 / 342.1 / 417.6
     - 288.2 / 327.9 / 413.2
   * - near port skid slices 4 to 7
     - 342.4 / 376.0 / 417.6
     - 329.2 / 371.1 / 409.3
   * - copier FIFO gates
     - 332.4 / 341.2 / 351.4
     - 288.2 / 299.0 / 318.2

The late tail is in the tree stage's estimate already, so extraction does not make it. Per
flop, extraction gives 21.4 ps less than the 11_cts estimate, with a standard deviation of
13.9 ps; tree wires under 30 um agree within 0.5 ps, and longer trunk wires are priced high.

Trial
-----

A first trial moved every gate to the middle of its flops before the tree was built. The
tree builder places the gates itself, and the stage's database came out identical to run5's,
so the change was dropped.

Trial tree-9 puts the flow's balancing buffers ahead of the gate's clock pin instead of
behind it. A buffer that legalization displaces then lengthens only the wire to one clock
pin, and the ``ICGx1`` keeps its short wire to the subtree. Stage 11 from run5's placed
database, estimate at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - run5 11_cts
     - tree-9
   * - clk flops, min / mean / max (ps)
     - 315.2 / 340.7 / 417.6
     - 315.2 / 342.1 / 413.1
   * - insertion / spread (ps)
     - 417.6 / 102.3
     - 413.1 / 97.9
   * - port registers over 58.8 ps from their mean
     - 261
     - 165
   * - gate delay buffers, round 1 + round 2
     - 196 + 36
     - 196 + 12
   * - setup at SS / hold at FF before repair (ps)
     - -131.4 / -86.8
     - -108.1 / -87.0

The setup gain is on the worst path, a gate enable (``compare_page[4]`` into a host replay
slice gate), whose clock pin now arrives later. With the per-flop correction above, the
trial predicts 292.6 to 400.6 ps on extracted wires (108.0 ps of spread) and 53 port
registers over the skew limit, against 183 for run5's tree. That is a step, not the fix:
gates still pushed 15 to 22 um from their flops keep the tail, and the cure is room for the
gates in the near port's register band, which we have not tried.

Not run: routing, extraction and sign-off of the trial tree, and any corner but SS. The
change is in the flow from this commit on, for the next whole run; its final form (without
the first trial's gate moves) was not run on its own.
