# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Routed batfish_pme](doc/layout_routed.png)

The picture shows the final database of run run5: standard-cell density on 4.32 um tiles,
the 22 SRAMs by unit and the pins coloured by interface, on the L-shaped die with the notch
for the management core in the northeast and the macro-free corridor below it. It is drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py` (`make picture`), which also draws
the placed view (`doc/layout_placed.png`, same run).

## Status

The block is **not signed off**. The latest sign-off verdict is run5's: `make signoff` from a
clean clone of commit 54b1fe9 with an empty build folder ran the whole flow to GDS and
hand-off views, the `signoff` command in both modes and the project's own checks, and ended
in **SIGNOFF FAIL**. Release 1.0 is that design and flow (see Release below). The figures in
the table are run5's unless a row names another run.

Run5 had no ECO, because the detailed route of its ECO round was stopped in pin access.
Run6 ran the ECO stage again on run5's routed database with the pin access fixed (10.6
minutes instead of more than 51). Its repair met every check on its own estimate, but the
incremental route of the change stalled at 821 violations, 819 of them in the near port's
register band, where the cells cover 95% of the area. So run6 gave no final database and no
new verdict (`runs/run6.rst`). The same band held the clock tree's late tail (trial
tree-9). The flow at the head of main differs from release 1.0 in the ECO stage, the gate
delay buffers of the clock tree, the depths of the pulled port registers (trial band-1: the
near port's clock gates back at their flops, congestion estimate 97 to 63, setup at global
route -104.7 to -89.6 ps on run5's grid), the fitted layer
RC (run5's fit) and the order of the steps in `make signoff`, and has not been run whole
yet.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at every corner | setup -196.5 ps at SS (648 of 49,610 endpoints, 37.4 ns in all), met at TT; hold -85.5 ps at SS, -81.4 ps at TT, -78.8 ps at FF (616 endpoints), the same in both modes: **missed** | run5, 54b1fe9 |
| Clock, at global route | 850 MHz at SS | -104.7 ps setup at SS, -58.9 ps hold at FF (run4: -361.6 and -222.3) | run5, 54b1fe9 |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000 at 16 and at 48, also with host reads on the far tier | copy-rate, f597ccd |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, f597ccd |
| Utilization on the L-shaped core | 52% at the start | 52.1% at the floorplan (netlist cells and SRAMs) | run5, 54b1fe9 |
| Die area | at most 59,100 um2 | 241.9 um square bounding box of the L (237.60 um core and 2.16 um margins), 58,525 um2 | run5, 54b1fe9 |
| SLVT share of cells | at most 32% | 4.3% in the final database | run5, 54b1fe9 |
| Cells | about 100,000 at `COPY_OUTSTANDING` 16 | 91,345 after scan, 103,413 placed, 118,311 in the final database (12,259 hold buffers) | run5, 54b1fe9 |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | VDD 15.8 mV (2.25%), VSS 13.7 mV (1.95%) in the sign-off's analysis: met | run5, 54b1fe9 |
| Slew and capacitance | Liberty and SDC limits | 1,209 pins over the 320 ps slew limit at SS (461 at TT, 382 at FF), 3 over their capacitance limit: **missed** | run5, 54b1fe9 |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 32.9%, 95th percentile 87.7% on 16,910 nets (signal 32.1%, 88.1%; clock 51.9%, 84.1%): **missed**; the global route's estimate on the same database gives 24.1% and 60.4% (trial rc-3) | run5, 54b1fe9 |
| Layer RC refit | two fits in a row within 2% per value | run5 against route-2: every resistance within 0.2%, capacitances up to 4.8% (M6): **missed** | run5, 54b1fe9 |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | 484 endpoints miss by more than 20 ps (median loss 0.1 ps, 95th percentile 71.7 ps, worst 393.8 ps), nearly all on the near queue's bucket registers: **missed** | run5, 54b1fe9 |
| Port registers | within 60 um of their pin | every registered port within 60 um | run5, 54b1fe9 |
| Clock trees | insertion at most 400 ps, flop skew at most 80 ps at SS | `clk` flops 288.2 to 413.2 ps on extracted wires: insertion 413.2 ps, skew 125.0 ps: **missed** (route-2: 460.7 and 178.9) | run5, 54b1fe9 |
| Port registers' clock arrival | within 58.8 ps of the mean at SS | 89.8 ps (195 of 7,127 port registers over): **missed** | run5, 54b1fe9 |
| Clock slew | 60 ps at clock pins | 151.2 ps at TT on 4 of 23,662 pins: **missed** | run5, 54b1fe9 |
| Global routing | no overflow | none, in 19 minutes (run4: 275) | run5, 54b1fe9 |
| Detailed routing | no violation | 0 violations after 13 passes (50,734 after the first), 100 minutes | run5, 54b1fe9 |
| DRC and LVS | the kit's decks | DRC and LVS groups passed | run5, 54b1fe9 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 18 of 20 (90%); the mutants group passed | run5, 54b1fe9 |
| Coverage | 90% of lines and branches | 100% of 1,086 lines and 540 branches | run5, 54b1fe9 |

Sign-off groups in run5 (`signoff run --record`, both modes): 24 passed (among them rtl,
equiv, lvs, drc, routing, grid, crossings, bench, coverage, mutants, gatesim, power, macros,
sdc, exceptions and goals); slack failed; clocks and electrical open, every miss on the
pending list; ir failed only because its pending row no longer had a miss under it (the drop
is met), as did the pending row of setup at TT. The clocks group's misses: port registers off
the mean clock arrival by 89.8 ps at SS against 58.8 ps (195 of 7,127), and 4 clock pins over
the 60 ps slew limit at TT (worst 151.2 ps). The pending list of this revision has those two
empty rows removed.

## Closed and open

Closed:
- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the ordering rules (`make model`, outside CI): no counterexample.
- RTL of every unit at full size, 22 SRAMs, clock gates and SRAMs behind wrappers. RTL freeze
  at commit 0857089. One later change, with its reason from the sign-off's RTL comparison:
  the copy read tracker is sized from the copier table (f597ccd, review row DR-15).
- Logic equivalence with the RTL: synthesis keeps every flop's RTL name, and the sign-off's
  RTL comparison and equivalence groups pass on the final netlist (run5).
- Self-checking testbench with a reference model, twelve runs; 28 of 30 mutants and 18 of
  20 control mutants caught; 100% line and branch coverage, in CI.
- Copy rate at both ends of the copier table (review finding DR-10, run copy-rate).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with a database per
  stage: L-shaped floorplan, pins by interface in data-flow order, SRAMs in facing pairs,
  power grid to M9, scan chains stitched by placement, port registers pulled to their edge,
  clock gates cloned per flop group, enable trees on the copier stall, clock trees on the
  fitted RC, hold repair at FF, global and detailed routing on M2 to M7, an ECO stage on
  extracted wires, fill, GDS and hand-off views (`make handoff`, run5).
- Routing: no global-route overflow and a clean detailed route, with the sign-off's routing
  group passing (run5).
- Static IR drop: the redesigned grid (M8 and M9 at 10.8 um, M7 straps over the SRAMs) reads
  2.25% and 1.95% in the sign-off's analysis (run5), against 6.97% and 5.55% on the old grid
  (route-2). The flow's own estimate on a placed database had read 2.21% and 1.93% (trial
  grid-2).
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).

Open, by class (figures in `signoff/pending`):
- Setup: -196.5 ps at SS on run5's routed database, with no ECO. The worst paths are
  sizing misses after routing (an `AOI22x1` into 21 fF at 403 ps of slew on the copier's
  path into the near queue's bucket index), the kind that the ECO's repair fixes on its own
  estimate (+21.6 ps in run6).
- Hold: -78.8 ps at FF (616 endpoints) to -85.5 ps at SS on run5; run6's repair put in
  1,474 hold buffers that were not routed.
- Electrical: 1,209 pins over the 320 ps slew limit at SS, 3 over their capacitance limit
  (run5, no repair after routing).
- The ECO's route: run6's stalled in the near port's register band (95% cell density), where
  the full detailed route still finds room because it routes every net afresh. The band
  needs room before an ECO round can finish.
- Own checks on run5's final database: stage margins (484 endpoints, against 1,979 in
  route-2), clock insertion (413.2 ps) and flop skew (125.0 ps). Port registers pass. The
  clock tree's late end is 320 near port skid registers whose gates were pushed 15 to 25 um
  from their flops in the full band (trial tree-9). With the band spread (trial band-1) the
  estimate's late end moves to the far port's write data column, 408.8 ps, still over 400.
- Layer RC correlation: 32.9% and 87.7% on run5. Three attempts missed for one cause
  (route-1's fit, route-2's refit, and the global route's estimate at 24.1% and 60.4% in
  trial rc-3): the detailed router's detours and cuts differ from any earlier estimate net
  by net, and even each net's own routed R and C per um would leave 14.1% and 39.9%.
- Layer RC refit: run5's fit and route-2's differ by up to 4.8% (M6 capacitance), against the
  2% that two fits in a row must meet. Run5's fit is in the flow now, and the next run gives
  the next comparison.
- The copy-rate bench at `COPY_OUTSTANDING` 48 fails under the Verilator 5.032 of the Debian
  package and passes under 5.046 (run copy-rate's record); the cause is not found.

Not run or not checked: an ECO routed to the end, and a whole `make signoff` run of the flow
at the head of main (its changes were judged at the stage that they touch: run6 for the ECO,
tree-9 and band-1 for the clock tree and placement).

## Release

Release 1.0 is the design and flow of commit 54b1fe9 as run5 built and judged it. It is
**not signed off**: run5's verdict is SIGNOFF FAIL, with the open classes listed above.
`signoff run signoff/batfish_pme.toml --release` ran on run5's build beside its sign-off run
(4 jobs, with the pending list as it stood before run5, which a release run does not excuse
anyway) and ended in **SIGNOFF FAIL**: 25 groups passed; ir, slack, clocks and electrical
failed, on the same items as run5's own sign-off run. The RTL, testbench, constraints and
sign-off configuration at the head of main are still those of the release; the flow and
scripts have changed since (see Status).

## Tools

The project needs OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the machine's
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off. `make
model` also needs Rumur (Debian package `rumur`).

## Build and test

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement with its floorplan and scan check, the check's failing case, and `signoff run --early` on the placed database |
| `make signoff` | The whole flow from a clean checkout to GDS and views, `signoff run` on every check group, and the project's own checks (`scripts/run_signoff.sh`); hours, outside CI |
| `make final` | synthesis to the final database, one database per stage under `build/batfish_pme/` |
| `make gds`, `make handoff` | GDS; LEF, netlists, SPEF, Liberty and SDC per corner under `build/batfish_pme/handoff/` |
| `make floorplan-check` | utilization on the L, keep-outs, pin sides, macro orientation, scan chains, routing layers |
| `make scan-shift` | Icarus shift through all 16 chains of a netlist |
| `make four-state` | Icarus run from all-X registers: no control output unknown after reset |
| `make port-registers`, `make clock-trees`, `make stage-margins`, `make rc-correlation` | the project's own layout checks; each has a `-fails` target that shows it failing on a bad input |
| `make ir-map` | static IR drop of a grid on a placed database, in the flow's own estimate, with a map (`IR_GRID` rebuilds the grid as another variant) |
| `make model` | the Murphi models (about 7 minutes) |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the plan (specification, units, pipeline, clocking, floorplan, budgets)
- `doc/interface.rst`: ports, registers and every outcome a testbench checks
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/models.rst`: the Murphi models
- `doc/flow.rst`: the flow, the floorplan derivation, the power grid and its drop budget, the clock trees, the ECO stage and the stage margins
- `doc/correlation.rst`: the wire RC fit, its correlation with extraction, and the stage margins
- `runs/README.rst`: the table of runs, with a record of each run that decided something
