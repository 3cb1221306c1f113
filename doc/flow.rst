Batfish-PME flow
================

Batfish-PME is built by a small Tcl flow on Yosys and OpenROAD, driven by make. Each stage
is one script that reads the database of the stage before it and writes its own, so a run
can restart from any stage. Everything that belongs to this block lives in its setup,
floorplan, clock and ECO files under ``flow/batfish_pme``; the stage scripts and the shared
procedures know nothing of its floorplan.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make synth``
     - the netlist, ``build/batfish_pme/1_synth.v``
   * - ``make floorplan``
     - outline, pins, macros, taps and power grid, up to ``7_pdn.odb``
   * - ``make place``
     - global placement, repair and detailed placement, up to ``10_dplace.odb``
   * - ``make ci-flow``
     - the flow through global placement, then the floorplan check on ``8_gplace.odb``
   * - ``make floorplan-check``
     - the floorplan and scan check on ``CHECK_DB`` (default ``10_dplace.odb``)
   * - ``make floorplan-check-fails``
     - the same check on a database with one SRAM turned by 90 degrees, which must fail
   * - ``make clean``
     - removes the block's build tree and the generated kit set-up

``THREADS`` (default 8) sets the thread count of every tool run. ``RTL_DIR`` and ``BUILD``
can point the flow at another source or build folder.

Make reruns a stage when the content of its inputs changes, not their dates. Each stage has
a stamp file that holds a hash of its inputs (the previous database or netlist, its script,
the shared procedures, the block files, the constraints and the kit set-up), and the stamp
is rewritten only when that hash changes. Touching a file therefore rebuilds nothing, while
an edit to the floorplan file reruns the flow from the floorplan.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Output
     - Work
     - Stops on
   * - kit set-up
     - ``build/kit/asap7.tcl``
     - LEF and Liberty lists per corner, don't-use, clock, hold, tie, tap and filler cells
     - a listed cell that the kit lacks
   * - 1 synthesis
     - ``1_synth.v``
     - Yosys with ``read_slang``, flattened, flops on ``DFFHQNx1``, logic for delay at SS
     - an unmapped cell
   * - 2 scan
     - ``2_scan.odb``
     - every ``DFFHQN*`` replaced by ``SDFHx1`` of its own threshold voltage, SE on
       ``scan_en``, SI on the flop's own output until the chains are stitched
     - a flop left without scan, SLVT above 32%
   * - 3 floorplan
     - ``3_floorplan.odb``
     - L-shaped die and core from the cell area, rows and tracks
     -
   * - 4 io
     - ``4_io.odb``
     - pins by interface, on tracks
     - a port without a pin
   * - 5 macro
     - ``5_macro.odb``
     - the 22 SRAMs by query, keep-outs around them
     - a macro unplaced, turned, overlapping or outside the core
   * - 6 tap
     - ``6_tap.odb``
     - rows cut around the macros, well taps every 25 um and at row ends
     -
   * - 7 pdn
     - ``7_pdn.odb``
     - rails, straps, macro grids
     - a supply net that fails ``check_power_grid``, a supply pin off its net
   * - 8 gplace
     - ``8_gplace.odb``, ``scan_chains.rpt``
     - port buffers, timing-driven global placement at SS, port registers pulled toward
       their pins, clock gates cloned per flop group, scan chains stitched by place
     - any ``check_setup`` warning (unconstrained endpoint, missing port delay, loop), a
       supply pin off its net
   * - 9 repair
     - ``9_repair.odb``
     - tie fanout, ``repair_design``, ``repair_timing -setup`` at SS
     - SLVT above 32%, a supply pin off its net
   * - 10 dplace
     - ``10_dplace.odb``, ``10_dplace.v``
     - detailed placement, a global route for congestion
     - ``check_placement``, an illegal macro, a supply pin off its net, ``check_power_grid``
   * - 11 cts
     - ``11_cts.odb``
     - clock trees from ``clock.tcl``, chains regrouped by clock leaf, detailed placement;
       SS and FF loaded from here on
     - a SRAM without an ungated leaf nearby, ``reg_clk`` not balanced after 40 buffers,
       ``check_placement``
   * - 12 repair
     - ``12_repair.odb``, ``12_repair.v``, ``12_repair.endpoints``
     - slew and capacitance repair, setup repair at SS, hold repair at both corners,
       detailed placement, hold buffers counted by endpoint class
     - ``check_placement``, a supply pin off its net
   * - 13 groute
     - ``13_groute.odb``, ``13_groute.guide``
     - resistance-aware global route on M2 to M7 (clock trunks from M4), timing on its
       parasitics; no repair.
       Overflow left after 30 rounds is reported as ``FLOW-MISS`` and left to detailed
       routing
     - a global route without a congestion report
   * - 14 droute
     - ``14_droute.odb``, ``14_droute.drc.rpt``
     - detailed route
     -
   * - 15 eco
     - ``15_eco.odb``, ``14_droute.endpoints``, ``15_eco.endpoints``
     - rounds of extraction, slew, setup and hold repair on extracted wires, and
       incremental routing, while a round gains (``flow/batfish_pme/eco.tcl``)
     - routing violations left, a database that can't be written
   * - 16 final
     - ``16_final.odb``, ``.v``, ``.def``, ``.spef``, ``16_final.endpoints``
     - filler cells, extraction with the kit's rules, timing at both corners
     - ``check_placement``, an illegal macro, a supply pin off its net

Every OpenROAD stage reads the functional SDC and fails on any object in it that matches
nothing. Placement and repair add cells with open supply pins, so every stage from the power
grid on runs ``global_connect`` and then fails on any supply pin that is not on a net of its
kind; ``check_power_grid`` alone does not see those. Logs go to ``build/batfish_pme/logs``,
timing reports beside the databases.

Technology set-up and cell lists
--------------------------------

``flow/kit/asap7.tcl`` reads the installed kit (its ``config.mk``, cell LEFs and Liberty) and
writes the block's set-up into ``build/kit``. It takes the kit's own don't-use patterns and
only adds to them: ``DFFHQx4`` (no scan twin), the other flop and latch sizes, and every RVT
cell, because RVT is loaded only for the clock gate in the wrapper. Clock buffers are
``BUFx4`` to ``BUFx16f``, the hold buffer is ``BUFx2``, tie and tap cells are the kit's, all
LVT. LVT comes first and SLVT is loaded too; the flow counts SLVT cells after scan,
placement and repair and stops above 32%.

Synthesis and scan
------------------

Yosys reads the RTL with ``read_slang``, with the top's own parameters (``COPY_OUTSTANDING``
as the RTL sets it), and the kit's cells and SRAMs as black boxes. Clock
gates are the wrapper's ``ICGx1_ASAP7_75t_R``; synthesis adds none. The adder map is not
used, and ABC maps for delay at the 1,176 ps period with the kit's speed script. Flops map to
``DFFHQNx1``, because ``DFFHQx4`` has no scan twin.

The scan stage replaces each plain flop by ``SDFHx1`` under the same name, and then removes
the buffers that ABC inserted for its own load model (about 8,000 on the current RTL, with
99,416 cells synthesized in route-2 and 91,345 after scan in run4), because repair buffers
the placed design where it needs them. ``SDFHx1`` stores ``SE ? SI : D`` and drives its
inverse on QN, in its Liberty (``next_state`` of ``IQN``) as in its Verilog model, so the
swap keeps every flop's polarity; the sign-off's equivalence check of the final against the
synthesized netlist passes (run route-1).

Floorplan
---------

The outline was derived from the cell area of the scan netlist, so that cells and macros take
52% of the L-shaped core. With ``S`` the side of the core's bounding box, the L has an area of
``0.75 S^2``, and ``S`` is a multiple of 1.08 um so that the inner corner lies on a row and a
site. The die is the core with a 2.16 um margin. The outline was first derived from the
synthesis of run trial-3 (commit 1eea3d9):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan, without ABC's buffers
     - 15,115 um2 (92,551 cells, 23,648 of them flops)
   * - SRAMs (2 x 702.2 + 20 x 280.9)
     - 7,022 um2
   * - L-shaped core
     - 42,726 um2 (``S`` = 238.68 um)
   * - Die bounding box
     - 243.00 um square
   * - Utilization on the L
     - 51.8%

The frozen RTL kept the 243.00 um bounding box (route-1), and the die-area limit was set from
it. The flow now keeps that side (``core_side`` in the block's setup) and only reports the
utilization that each netlist gives on it. The floorplan stage and the floorplan check fail
outside 50% to 56% (``utilization_range``). Up to run18 the flow derived ``S`` again from each
netlist (237.60 um in run4, 238.68 um in run15 to run17), and the netlist of commit 5f5e617,
15,417 um2 of cells after scan, rounded up to 239.76 um and a 59,575 um2 bounding box, over the
limit (run18). On the frozen side that netlist fills 52.5% of the L (run19), and the netlist of
commit 196def3, 16,223.5 um2 of cells after scan, fills 54.4% (run20). The floorplan check
reads 55.2% of netlist cells and SRAMs on the placed database of the same commit.

The die is drawn as a polygon (``initialize_floorplan -die_area`` and ``-core_area`` with six
vertices). Rows, taps, the power grid, global and detailed placement, global routing and
``signoff run --early`` (lock, placement taps, sdc, constrained, exceptions) all accepted it
(placement in trial-3 and place-9ae7c17, routing in route-1, ``signoff run --early`` in CI's
own runs ci-4712d81 and ci-e02d36a).
The only step that did not was OpenROAD's automatic pin placer, which put pins on the bounding
box inside the notch, so the flow places every pin itself with ``place_pin``. The rectangle
with a blocked notch was therefore not needed; it would also have made the notch's inner
edges inner lines of the die, where the control pins could not sit.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
   * - ``host_*``
     - west, full height; inputs below, outputs above
     - M4, M6
   * - ``near_*``
     - south, between the two queues (2 um clear of each queue's keep-out)
     - M3, M5, M7
   * - ``far_*``
     - east, below the notch (1,116 pins on the leg's height)
     - M4, M6
   * - ``ctl_*``
     - notch's west inner edge, from the inner corner up a quarter of ``S``
     - M4, M6
   * - clocks, resets, ``test_mode``, ``scan_*``
     - notch's south inner edge, next to the inner corner, near the middle of the die
     - M5, M7

Pins are spread evenly over their piece of edge, alternate between the two layers and are
snapped to the tracks; the script stops if pins on one layer come closer than two tracks.
Host, control and test pins follow port order. Each tier's pins follow its data flow: the
write channel first (from the south end of the east edge, from the west end of the near
span), then ``aw``, ``b``, ``ar``, and the read channel last. Write data comes out of the
tier's queue and read data goes into the core, so the far read data now faces the corridor
above the far queue. Until commit 54b1fe9 the pins were in name order, which put the 512 far
read-data pins behind the far queue, so each of those wires crossed the queue on M6, the only
horizontal layer over its SRAMs. In run4's congestion estimate 530 of the 1,025 overflows
were horizontal over the far queue, with ``far_rdata`` among their nets (trial grid-2). Run5,
the first routed run with the new order, had 97 overflows in the estimate and none after
global route (run15: 72 and none).

Macros
~~~~~~

The SRAMs are found by master and instance name, never by a list of names. Every SRAM has its
signal pins on one long edge on M4, so only R0 and MY are used: a facing pair is an MY macro
beside an R0 macro with a 10.8 um pin channel between them, and pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
   * - far queue (9 x 128x64)
     - two rows of facing pairs flush with the south edge, 15 um in from the east edge; the
       address SRAM faces east into the far port's register column
   * - near queue (9 x 128x64)
     - the same block flush with the south edge, 15 um in from the west edge, its address SRAM
       facing the inner corner
   * - mirror (2 x 128x64)
     - one facing pair just west of the inner corner, its top on the corner's row
   * - remap (2 x 256x64)
     - one facing pair flush with the north edge of the northwest leg

The far queue's two rows end 68 um above the core's south edge, which leaves a macro-free
corridor of 51 um below the notch for the east-west M4 and M6 traffic at ``S`` = 238.68 um
(run trial-3). The macro stage stops below 32 um, 80% of the planned 40 um. Every macro gets
a 2.16 um keep-out, both as a placement blockage and as row cuts. Macros touch the core edge
or keep at least 15 um from it, so no short row is left without taps.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails. Straps run on M5 (5.4 um pitch), M6 (10.8 um) and M7 (21.6 um)
over the whole core, and on M8 and M9 (10.8 um, 2.0 um wide, 1.0 um apart), which carry
power only; signals are routed on M2 to M7. The block's supply pins are the M9 straps, 22
per net. Each SRAM has its supplies as M4 stripes across its width. A macro grid over every
SRAM joins them with M5 straps (a VDD and VSS pair every 2.7 um) to the core's M6, and takes
the current from M6 up to M8 with M7 straps every 5.4 um. Run4 had the M5 straps every
1.344 um; trial grid-2 found that, beside the M7 straps, they lowered the drop by 0.12 mV and
cost 180 of the congestion estimate's overflows, so the flow builds the wider pitch
(variant ``sram_m7``). The SRAMs get no M6 of their own,
because M6 is the only horizontal routing layer over them. The via arrays from M6 to M7 and
from M7 to M8 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, because pdngen's
default spacing breaks the kit's via rules there.

The drop budget is 3% of the supply per rail, 21 mV at TT, with the specification's 3 mW
per SRAM. ``make ir-map`` solves a grid on a placed database with OpenROAD's analyzer, fed
over the M9 straps as the sign-off feeds it, and reports the voltage at every supply pin.
The analyzer gives no voltage inside the mesh, so the budget is split where pins show it:
at the cells' rails and at the SRAMs' M4 pins. On run3's placement its figure for route-1's
grid came within 0.7 mV of route-2's sign-off on VDD (48.1 against 48.8 mV), so it ranks grids
well. The grids compared there (run3):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - Worst place
   * - route-1's (M8 and M9 at 21.6 um, SRAMs on M5 straps at 2.7 um)
     - 48.1 mV (6.87%)
     - 38.5 mV (5.50%)
     - far queue SRAM ``gen_data[6]``
   * - M8 and M9 at 10.8 um, SRAM M5 straps at 1.344 um
     - 35.3 mV (5.04%)
     - 28.7 mV (4.09%)
     - far queue SRAM ``gen_data[5]``
   * - the grid above, with the SRAMs' M7 straps at 5.4 um (``dense``)
     - 15.5 mV (2.21%)
     - 13.6 mV (1.94%)
     - none over 21 mV

Cells next to the worst SRAM of route-1's grid dropped 23.5 to 28.8 mV, so about 20 mV of
that SRAM's 48.1 mV lay between the mesh and its M4 pins. The SRAMs' M7 straps give that path
a second way up, from M6 to M8 over each macro. At a pitch of 10.8 um one rail's straps
missed the far port's column east of the far queue, where the core's own M7 straps end, and
that rail's drop there rose to 52 mV, so the straps are 5.4 um apart. On run3's placement
the dense grid took 2.7% of M7's and 2.0% of M5's routing resources, nearly all over the
SRAMs. The sram_m7 grid that the flow builds keeps route-1's M5 straps, and its share was not
measured. The maps are in ``doc/ir_route1_grid.png`` and ``doc/ir_dense_grid.png`` (VDD
left, VSS right, blue at no drop, red at 21 mV, white above), drawn by
``scripts/ir_picture.py``. On run4's placement the flow's grid (``sram_m7``) reads 15.50 mV
on VDD and 13.52 mV on VSS (``doc/ir_sram_m7_grid.png``, trial grid-2). These are the
flow's estimates. The sign-off's analysis of the routed runs reads 2.25% and 1.95% (run5, and
run10 to run15).

Scan chains
-----------

Sixteen chains are stitched right after global placement, because their order follows the
placement. Each clock gets chains in proportion to its flops, at least one: ``clk`` has 15
chains of 1,565 or 1,566 flops (1,580 or 1,581 on the frozen RTL, run place-9ae7c17) and
``reg_clk`` one of 186, since a chain never mixes clocks.
A clock's flops are cut into bands by height, one band a chain, and each band is walked in
rows of 4.32 um in alternating direction. Every scan port gets a ``BUFx2`` at its pin.
``SDFHx1`` has only QN, so each flop inverts and a chain of odd length inverts its data.
Once the clock trees exist, each chain keeps its flops but is regrouped by the leaf net that
clocks them, because neighbours on one leaf need no hold buffer on the shift path.
``scan_chains.rpt`` lists each chain's clock, length, ends and leaf count.

Placement and repair
--------------------

Every switching port gets a ``BUFx2`` of its own before global placement, which runs timing
driven at SS with the real 1,176 ps clock and a target density of 0.62. Its routability mode
is off. On the first full netlists it ran five rounds of cell inflation and reverted each
time, and turning it off took global placement from 21 to 4.5 minutes (runs trial-2 and
trial-3).

Global placement weighs a port register's one wire to its pin against its many wires into
the core, and left 510 of them more than 60 um inside in route-1. So every port register more
than 55 um from its pin then moves straight in from its edge to a depth between 15 and 45 um,
and detailed placement legalizes it. Stopping them short of the far queue packed the far
port's column to 71% and legalization failed after hold repair (run3). Up to run5 every
pulled register went to 45 um, which stacked the near port's 705 of them two to a point in
full rows. The tree builder then moved the skid slices' clock gates into those rows, and
legalization pushed them 15 to 25 um from their flops (trial tree-9). Now the registers of
an edge, in pin order, step through the band by the golden ratio of its depth, so that the
two skid entries of a bit land 11 to 19 um apart. On run5's placement this took the
congestion estimate from 97 to 63 overflows, the longest wire that a skid gate drives from
25.2 to 7.3 um and the skid slices' latest flop from 413.1 to 371.6 ps on the tree stage's
estimate (trial band-1). The read-data strip stays 95% full, because 1,024 skid registers
stand behind 30 um of pins and the 60 um limit keeps them within the band.

The copier stall reaches the enables of ten gate enable nets (the queues' slice gates, the
pipeline's stage gates and the host replay gates), and each enable is timed to its gate's
clock pin, ahead of the gate's flops. After global placement, each of these nets loses the
placer's buffers and gets a planned tree instead: its loads are split in halves until a group
holds at most 12 pins within 30 um, each group gets a ``BUFx4`` at its centroid (or at its
nearest pin where the centroid falls on a macro, halo or pin channel), and the buffers are
grouped again in the same way within twice the span, level by level, up to the logic
driver. Trial stall-1 took the stall's worst path after repair from +22.2 to +40.3 ps on the
estimate. Up to run10 the levels above the first were grouped by count alone, and in run10
the s3 tree's second-level buffer stood 40 um south of half its loads, so the stall's path
ran south and back. Grouping by span took the stall's worst enable at global route from
-91.1 to -33.7 ps (trial st-1). The tier ports' skid select nets (about 1,560 and 540 pins)
get the same trees.

The core reset ``rst_n`` enters at the notch's inner corner and reaches about 1,600
synchronous-reset gates, most of them on the remap valid and migrating bits in the northwest
leg. The placement repair made a chain of eight buffers of it, whose far end set run14's worst
path at sign-off (-11.8 ps). Behind its port buffer the reset now gets the same planned tree.
Only the few gates that reach an output port within four levels (the port readies and valids,
which must fall in the cycle of the reset and have no clock latency to spend) stay off the
tree, on a second buffer beside the port buffer. At global route this took the remap
registers' worst slack from +2.8 ps (run15) to +401.2 ps and the clock's TNS from -134.5 to
-58.9 ps, with the host outputs at +151.9 ps and better (trial rst-2). With those gates on the
tree as well, the host outputs had fallen to +68.3 ps (trial rst-1).

The scan enable ``scan_en`` reaches about 23,700 pins (every SE pin and the clock gates' test
enables). The placement repair buffered it as one net, with leaf buffers of up to 34 pins
over 50 by 56 um, and in the near port's read-data strip, where cells cover 95% of the area,
those routed leaves kept 16 of run15's 19 slew misses through two ECO rounds. Behind its port
buffer it now gets a planned tree as well, with leaves of at most 24 pins within 30 um, since
the enable is held still in func mode and has 10 ns in shift, so only slew matters. On run15's
floorplan the tree has 1,035, 71, 15 and 3 buffers by level, and the placement repair's setup
slack stays at +21.9 ps with 634 cells more (trial se). In run16 no scan enable pin was over
the slew limit at any stage, against 32 of 442 slew pins at run15's detailed route and 16 of
19 at its sign-off. The same run put the remap registers behind the reset tree at +408.8 ps at
the detailed route, where run15 had them at -36.3 ps.

Repair then spreads the tie cells, fixes slew, capacitance and fanout with 20% margin on the
limits, and repairs setup with the 20 ps margin below, using LVT and SLVT sizes. Detailed
placement legalizes, and a global route (ten rounds at most) gives the overflow of each layer
as a congestion estimate.

Clock trees
-----------

``flow/batfish_pme/clock.tcl`` builds one tree per clock port with the kit's ``BUFx4`` to
``BUFx16f`` and a ``BUFx16f`` root, in one run of the tree builder, with sink clusters of at
most 30 flops within 30 um. Clock wires are estimated with the trunk value of the fitted RC
(37.3 ohm/um from run13's fit, which the flow reads from commit 72de629 on; run13 was built
with run12's 37.4 ohm/um, run12 with run10's 38.0 ohm/um, and run10 with run8's 39.0
ohm/um; run13's fit is within 1.74% of run12's on every value),
because the placement estimate applies the clock value only to trunk nets; leaf nets get the
signal value. The steps around the tree builder are the block's own:

1. After global placement every clock gate is cloned until each copy drives at most 30
   flops within 30 um, and each copy moves to the middle of its flops (160 gates become
   about 480). A gate drives one 64-bit slice, whose flops placement spreads along the
   datapath, up to 150 um wide in route-1, where its leaf wires broke the clock slew limit.
   The clones share the gate's clock, enable and test inputs.
2. The 42 SRAM clock pins leave the ``clk`` net before the tree is built. Each SRAM then
   gets a ``BUFx16f`` at its clock pins, driven from the net two levels above the nearest
   leaf buffer that no clock gate drives. A SRAM clock pin loads 25 fF, and eight of them
   straight on one tree net had slowed every leaf below it by up to 390 ps (run cts-1).
3. The tree builder puts the gates on a tree of their own and delays the register tree at
   its root to match. On wide gated slices it overshot by 180 ps (run cts-5), which the
   enable paths paid for, so the root delay chain is cut back until the ungated flops' mean
   latency is level with the gated flops' mean.
4. Each gate whose flops are still early on average gets ``BUFx4`` delay buffers ahead of
   its clock pin, in two rounds against the mean of the ungated flops. In run5 they sat
   behind the gate, and where legalization pushed one out of a full row, the ``ICGx1`` was
   left to drive 15 to 25 um of wire (67 ps and 120 ps of slew on the worst gate of the near
   port's skid slices), which made the late end of the tree. Ahead of the gate, a displaced
   buffer lengthens only the wire to one clock pin, and the enable gains the same delay.
   On run5's placed database the stage's estimate went from 417.6 to 413.1 ps at the
   latest flop and from -131.4 to -108.1 ps of setup at SS (trial tree-9).
5. A leaf buffer more than 30 um from the branch buffer that drives it moves to the nearest
   branch of the same port and depth. The tree builder had hung the south port registers'
   leaves from branches 65 to 120 um away while branches of the same depth stood beside
   them, and those registers were the tree's latest flops (393 to 406 ps on run10's tree
   estimate, against a mean of 340 ps). Leaves with no nearer branch get a copy of their
   branch halfway between its driver and them. On run10's placed database the flop spread
   on the estimate went from 91.9 to 77.9 ps and the port registers' latest arrival from
   405.0 to 370.7 ps (trial clk-3). Delaying the early leaves as well narrowed the spread to
   71.8 ps but took 1,600 more hold buffers (trial clk-2), so the flow does not.
6. ``reg_clk`` has only 186 flops, so its tree is much shorter. Buffers go in at
   its root until its mean latency is within 10 ps of ``clk``'s, because control commands
   cross between the two on the shared edge.

A gate's clock pin is reached about 130 ps before its flops (the gate and its own subtree),
and its enable is timed to that pin. Hanging the gates lower in the register tree was tried
(runs cts-6 to cts-8): the tree has only 17 to 65 nets at the levels where they belong, and
the gates that found their nearby nets taken were wired to distant ones.

The global router applies the clock layer range (M4 to M7) only to clock nets that reach no
register, so until run11 every leaf net was routed like a signal, 98 to 100% of it on M1 to
M3 at about 78 ohm/um with its vias. The global route now runs resistance-aware with 10% of
the nets taken as critical (``global_route_options``), which puts every clock net and the
worst signal nets on the upper layers where it can. On run11's repaired database the clock
guides on M4 to M7 went from 23,000 to 65,000 um and those on M2 from 61,000 to 43,000 um,
the flop spread on the global route's estimate at SS went from 120.7 to 67.1 ps and the
latest flop from 419.3 to 354.7 ps, setup at SS from -77.0 to -21.7 ps and hold at FF from
-68.2 to -12.5 ps, with no overflow either way (trials gr-base and gr-res, two threads). The
route took 733 s against 506 s. The leaf nets themselves still run mostly on M2 and M3, and
extract at about 72 ohm/um in run13 (Batfish-PME wire RC correlation, Results on run13).

Port registers get no branch of their own. The sign-off counts port budgets from the mean
clock arrival at the registers, and the SDCs take that arrival from the built tree
(``at_mean_arrival``) once ``::clock_tree_built`` is set, which every stage from 11 on does.
``at_mean_arrival`` picks the register nearest the mean when the SDC is read, on whatever
parasitics are loaded then. Up to run12 every later stage read the SDC before its
parasitics, so the pick was made on bare wires: on run12's final database it was
``near_fail_slot[0]``, which on the extracted wires came 14 ps after the mean at FF (203.2
against 189.2 ps) and 20 ps after it at SS (325.7 against 305.5 ps). Every input port path
was then timed with its data 14 ps late for hold and 20 ps late for setup, and the flow's
timer read hold at FF -6.4 ps on 3 endpoints where the sign-off read -14.3 ps on 1,162, and
setup -22.8 ps on the DRS ready input where the sign-off read -0.4 ps. Since 343cc56 each
stage reads the SDC again once its parasitics are loaded (placement estimate after the
tree and in the repair, the global route's estimate, each ECO extraction, the final
extraction and the stage margin check), then its parasitics again, since a load that the
SDC sets after them is timed wrongly until they are read again
(``flow_constraints_on_wires``). Read so on run12's final database, the flow's timer gives
hold -14.7 ps at FF (1,218 endpoints) and -22.2 ps at SS, and setup -3.3 ps at SS (trial
ref, 4 threads). With both corners loaded the flow picks the register with the smallest
largest offset over SS and FF, where the sign-off picks one per corner in a session of its
own, so a few tenths of a picosecond stay between them.
From the tree on, the flow also takes ``scan_en`` and ``test_mode`` out of timing with a
false path: with propagated clocks their freed 0 ps input delay was timed against every SE
pin and asked for a hold buffer on each.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the block settings to the
floorplan and scan targets: utilization of the netlist's cells and macros on the L within
52 +/- 2%, the corridor, a keep-out around every macro (and no legalized cell in it), the
pin edge of every interface with host inputs below outputs and far pins on M4 and M6, macro
orientation, the top signal layer (M7) and no signal wire above it, every flop a scan flop
with its enable from ``scan_en``, and, once the chains are stitched, 16 chains from
``scan_in`` to ``scan_out`` of one clock each that hold every flop. With
``tests/cases/rotated_macro.tcl``, which turns one far queue SRAM to R90 in memory, the
check fails as it must (``make floorplan-check-fails``): it reports the turned macro and its
broken keep-out.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - Test inputs
   * - ``func``
     - ``constraints/batfish_pme_func.sdc``
     - ``clk`` 1,176 ps, ``reg_clk`` 2,352 ps, rising edges aligned
     - ``test_mode`` and ``scan_en`` at 0
   * - ``shift``
     - ``constraints/batfish_pme_shift.sdc``
     - both at 10,000 ps
     - ``test_mode`` and ``scan_en`` at 1

Both files are in ps and fF, and take their port delays from ``at_mean_arrival``, so they can
be read again after the clock tree with ``::clock_tree_built`` set. The flow times placement
and repair with the functional file, but frees ``scan_en`` and ``test_mode`` and gives them a
core cycle, so their nets get buffer trees and the shift paths are timed. Note that OpenSTA
passes no clock through an ICG whose test enable is held at 1, so in ``shift`` the registers
behind clock gates show as unconstrained in OpenROAD's ``check_setup``; sign-off times them.

ECO on the routed database
--------------------------

Stage ``15_eco`` repairs what the estimates missed, on the routed wires. Each round starts from
a routed database, extracts it with the kit's rules, reads the SPEF at both corners and repairs
slew, capacitance and fanout, then setup at SS and hold at FF with the margins of the table
below. The new and resized cells are legalised with every other cell locked, the nets whose
pins or cells changed lose their wires, and they are routed again globally and then in detail.
The setup repair runs without buffer removal: removing a buffer makes the incremental global
route join the routes of the buffer's two nets at its pin, and in run21 that join stopped the
repair in its first pass on GRT-0703 (no route segment ends at the pin position).
A round that gains may be followed by another (``eco_max_rounds``). ``make signoff``
allows three, and starts another only while the rounds so far took less than
``eco_stage_minutes`` (50). Since every round from run13 on has routed the whole block again
(about an hour in run20, where round 2 took setup only from -15.7 to -14.1 ps), such a round
is the last, so that the sign-off can follow within a working session. Earlier figures: in trial eco-2 a second round on run12's database routed
incrementally in 14 minutes and took hold at FF from -6.4 to -1.9 ps and slew misses from
164 to 107, a first round that has to route the whole block again took 52 minutes in run12
and 67 in run15, and in run13 the second round, which also routed the whole block again (45 minutes), still
took setup from -15.1 to -8.7 ps and TNS from -671 to -102 ps on the flow's extraction. The detailed route of a round runs in sessions of its own with the C library's
default memory arenas: with two arenas its threads waited on each other, and run5's pin
access had not finished after 51 minutes, where run6's took 10.6 minutes. An incremental
route stops after 20 passes, so that a stalled route drops its round instead of running for
hours. A route of the whole block after DRT-1231 gets the detailed route stage's 64 passes,
and every round since run13 has been such a route.

The incremental route works only where the existing wires leave room. In run6 the repair
put 247 buffers into the near port's register band, whose cells cover 95% of the area
between x = 120 and 160 um and y = 30 and 65 um, and the route stalled at 821 violations,
819 of them in that window and nearly all between a changed net and one that kept its
wire. The full detailed route clears the same window because it routes every net afresh.
So the band must have room before an ECO can close the routed misses, and the repair uses
no slew or load margin, which tripled its buffers in run6.

A round is kept when its route leaves no more violations than the detailed route stage did
(``14_droute.violations``), so a violation that the round did not add does not drop it. In
run8 the round's route ended with the one spacing violation that its input had, the round
was dropped, and timed as routed it would have given -10.9 ps of setup against the input's
-127.0 ps (trial eco-accept). The stage logs each round's figures as ``FLOW 15_eco round N``
lines, and a kept round with violations as a ``FLOW-MISS`` line.

Global route has the same repair on its own estimate (``groute_repair`` in the ECO file),
behind the ``groute_repair`` setting, which is off. In run9 it took hold at FF from -87.8 to
+4.9 ps, but the incremental global route after it sent the 7,232 nets it touched round the
full host port band, and setup fell from -34.1 to -565.7 ps on two-pin nets whose guides
spanned 50 by 55 um. Run8's ECO added 1,729 cells, against the 4,203 of run9's repair at
global route.

Three tool behaviours shape it. Extraction can reorder the wires that it measures, so every
extraction runs on a copy in a session of its own, and no short from it has been seen in a
run of this flow. With a
routed design, ``repair_timing`` calls the global router for every change, so the repair runs
with the routed flag off and prices the nets that it changes on the placement estimate; the
next extraction judges them. The detailed router can stop with DRT-1231 (a pin without access
point) on a net that the round did not touch. In run10 and run11 every attempt stopped
this way, on flops' scan enable pins, and destroying the named nets' wires only moved the stop
to other flops. So after the first stop every signal and clock net loses its wires but keeps
its global route guides, and the next attempt routes the whole block on those guides, as the
detailed route stage does (``eco_destroy_all_wires``, up to ``eco_route_attempts`` of 3 within
``eco_route_minutes`` of 100). A route that ends with at most ``eco_retry_violations`` (10)
violations beyond its input's keeps its wires, and the next attempt routes again on them. A
round that still does not route clean is dropped and the stage ends on the round's input,
with a ``FLOW-MISS`` line that says so. Up to run16 the budget was 75 minutes and a route with
violations dropped its round at once. In run16 the whole-block route stalled at two
violations and the budget stopped it in its 58th pass after 63 minutes, while the same route
again on the same database (trial eco-retry) ended clean in its 43rd pass after 48 minutes. No
run has yet gone through the retry on a route's own wires. In run12 the first attempt
stopped after 6 minutes and the second routed the whole block clean in 40 minutes. On run11's routed database
(trial eco-all, ten threads) the first attempt stopped after 8 minutes, the second routed the
whole block with no violation in 52 minutes, and on extracted wires the round took setup at SS
from -98.9 to -71.8 ps, hold at FF from -81.4 to -3.3 ps and slew misses from 498 to 172.
Each round also balances the clock gates on the extracted wires before its repair
(``eco_clock_balance``). The tree's estimate prices every clock net with one fitted RC, and
the resistance-aware global route takes the long branch nets to M6 and M7, so gates that hang
off long branches came out early. In run12 the copier FIFO's gates had their flops at 324 to
330 ps on the repair's placement estimate, level with the ungated flops (325.2 ps), and at
268 to 277 ps on the extracted wires against the ungated flops' 301.1 ps: they set the flop
spread's early end. The near port's and far queue's gates kept their estimate within 2 ps
and set its late end (355.5 ps). A gate whose flops' mean is more than 20 ps
(``eco_clock_tolerance_ps``) before the ungated flops' mean gets ``BUFx4`` delay buffers
ahead of its clock pin, about 22 ps each; one more than 20 ps after it loses delay buffers
that the tree stage put ahead of it. On run12's final database this moved 95 gates (32
delayed, 63 hastened) and left the gated flops at 281 to 347 ps, the new nets unpriced (trial
clk-eco, before any route). The setting is off: no routed round has used it yet.
Then every buffer that drives a net over the slew limit on the extracted wires becomes a
``BUFx12f`` in place (``eco_slew_drivers``). The repair prices each net on its placement
estimate, which does not know the router's detours: in trial eco-2 it reported 96 nets
repaired and none remaining, and 106 slew pins were still there, on nets such as run12's
``net17858`` (250 um routed on a 124 um Steiner tree). Nets driven by other cells or by an
input port are left to the repair and the next round, since a buffer inserted behind their
driver would leave the old wire's extraction on the driver until the next extraction. On
run12's final wires 57 of the 81 nets over the limit had a buffer as driver, and the slew
pins went from 164 to about 77; wire-dominated nets such as ``net17858`` (475 to 438 ps)
stay over. A logic cell that drives such a net takes, in place, the smallest drive strength
of its function and threshold voltage that is at least twice its own, or the strongest above
it, leaving out the kit's don't-use cells (``eco_slew_logic``). The step finds each net from
its pin as an object: until commit af634d2 it looked nets up by their timing name, which
misses the escaped names of nets named after a bus bit (``replay_data[155]``), and skipped
them without a word. A net still over the limit after that, on the extracted wires with the
new masters, is split (``eco_slew_split``): a ``BUFx6f`` halfway between the driver and the
centre of the sinks over the limit drives those sinks, so the wire behind each stage is about
half as long. A stronger driver does not help a net whose own wire resistance sets the slew,
such as the far port's ready net in run13 (119 loads; 327 ps at its far sinks behind a
``BUFx12f``), which also set run13's worst setup path. On run13's second-round wires (trial
split, before any route) the two steps took 119 slew pins to 60 and then to 3 by the timer's
count, with 37 buffers made ``BUFx12f``, 12 logic cells made stronger and 14 split buffers;
that count leaves each split driver's net on its old extraction until the next one. The
edits are made on the database directly, since the resizer's ``insert_buffer`` stops on the
mix of estimated and extracted parasitics (EST-0104) as its other commands do. After any such
edit the repair itself stopped on EST-0104: run14's first round did so after the slew steps,
and trial est on run13's second-round wires showed it after the drivers step alone. So the
round reads its SPEF again, over a fresh placement estimate, once the edits are in (commit
04581e0), and the repair then runs; the new nets keep their placement estimate. Both steps are
on from run14, the first whole run to use them; the clock balance stays off, since run13's
flops met the spread target without it.

Each step runs in a session of its own, because the router
alone takes about 23 GB on this block (22.1 to 23.5 GB in route-1, route-2 and run4).

Margins per stage
-----------------

Each stage repairs to a margin that the next one is expected to use up. The figures in the
last column come from run15, whose two ECO rounds were kept; ``make stage-margins`` gives
the endpoint counts on its databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Seen at the next stage
   * - placement and repair (ideal clocks, placement parasitics, SS)
     - 20 ps slack after the 35 ps uncertainty
     - not repaired
     - worst setup slack went from +20.7 ps after detailed placement to -126.7 ps with the
       tree, before its repair
   * - clock tree and repair (propagated clocks, placement parasitics, SS and FF)
     - 20 ps
     - 5 ps at both corners beyond the 10 ps uncertainty
     - with global-route parasitics the worst setup slack went from -3.0 to -16.2 ps and
       hold at FF from +1.4 to -16.2 ps; 3,968 endpoints lost over 20 ps, none of them met
       and then missed by over 20 ps, median 1.8 ps, 95th percentile 26.9 ps, worst 234.6 ps
   * - global route (no repair)
     - none
     - none
     - on extracted parasitics after detailed routing, -36.3 ps setup and -23.2 ps hold at
       FF; against the tree's repair, 6,570 endpoints lost over 20 ps, 62 of them met and
       then missed by over 20 ps, median 0.4 ps, 95th percentile 43.1 ps, worst 265.1 ps
   * - routing and ECO (extracted parasitics)
     - 20 ps on the ECO's estimate; no endpoint that meets timing after the tree misses by
       more than 20 ps
     - 5 ps at FF on the ECO's estimate
     - after two rounds, -0.6 ps setup and +2.6 ps hold at FF on the flow's extraction; no
       endpoint that met after the tree misses by more than 20 ps (median 0.2 ps, 95th
       percentile 34.3 ps, worst 176.8 ps); the sign-off read +0.1 ps setup and +2.7 ps
       hold at FF

The tree's setup margin of 20 ps does not cover what routing showed. The loss comes from
long wires that the placement estimate prices too low. In route-2, 1,979 endpoints that met
timing after the tree missed by more than 20 ps on the routed database, and 399 of them are
far port and far queue endpoints, where pulling the far port's registers to the east edge
lengthened their wires into the core. Route-2's routed nets over 20 um ran 2.50 times their
Steiner length at the 95th percentile (Batfish-PME wire RC correlation, Results on route-2).
No margin on the placement estimate can cover detours of that size, so these wires are for
the ECO on extracted parasitics. ``make stage-margins`` measures the change per endpoint
from the repaired tree to each later stage that wrote its endpoint slacks.

Own checks
----------

The checks that the signoff command does not make are the project's own scripts. Each fails
when it cannot run, and each has a ``-fails`` target that shows it failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds
     - Failing case
   * - ``floorplan-check``
     - utilization on the L, keep-outs, pin edges, macro orientation, top signal layer, scan
       flops and 16 chains of one clock each, balanced within one flop per clock
     - one queue SRAM turned by 90 degrees
   * - ``scan-shift``
     - a pseudo-random sequence through every chain of a netlist in Icarus, each chain's
       length measured, lengths adding up to the scan flops, no X after a chain fills
     - one SI tied low in the middle chain
   * - ``four-state``
     - no control output unknown after reset, from all-X registers
     - one valid flop without its reset
   * - ``port-registers``
     - every port's register within 60 um of its pin (Manhattan)
     - the limit set to 1 um
   * - ``clock-trees``
     - insertion delay at most 400 ps and flop skew at most 80 ps at SS, figures at FF,
       and the two trees' mean latencies
     - a placed database without a tree
   * - ``stage-margins``
     - no endpoint with setup slack of 0 ps or more after the tree below -20 ps after routing
     - every cell 10% slower in the routed session
   * - ``layer-rc``, ``rc-correlation``
     - per-layer wire and via RC fitted to extraction on the routed database, then wire delay
       of each net over 20 um at its far sink, placement estimate against extraction: median
       within 5%, 95th percentile within 12%
     - every signal layer at 100 ohm/um and 0.3 fF/um

Not done yet
------------

- An ECO round that routes incrementally inside ``make signoff``. In run13, run14 and run15
  every round stopped on DRT-1231 at a flop pin that the round had not touched (a data or
  scan enable pin) and routed the whole block again (40 to 50 minutes each), so each round's
  route makes new detours. Run15's second round changed 118 nets and still took 58 minutes.
  In trial eco-2 the same kind of second round had routed incrementally in 14 minutes.
- A routed round of the ECO's clock gate balance (``eco_clock_balance``), which is written
  and tried on run12's final wires before a route (trial clk-eco), and off. The slew drivers
  and split are on and took the slew pins from 442 before the ECO to 17 at sign-off after
  one round (run14) and to 19 after two (run15).
- A whole run of the reset and scan enable trees with an ECO round kept. Run16's only round
  was dropped, because its route of the whole block after DRT-1231 stalled at two spacing
  violations from its 44th pass until the 75-minute routing budget stopped it in its 58th.
- Ready inputs with one enable net of about 120 loads: the DRS ready input in run12 and the
  far port's write ready in run13 each reach their holding registers' enables through one
  buffer, and set the worst setup path at sign-off. A planned tree on the DRS ready input's
  cone (trial tree-drs) did not gain at global route. In run15 the DRS ready input sets the
  worst path again, met by 0.1 ps.
