# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Placed batfish_pme](doc/layout_placed.png)

The picture shows the placed design of run run4: standard-cell density on 4.32 um tiles, the
22 SRAMs by unit and the pins coloured by interface, on the L-shaped die with the notch for
the management core in the northeast. It is drawn by `scripts/layout_dump.tcl` and
`scripts/layout_picture.py` (`make picture`). The routed view `doc/layout_routed.png` is
still route-1's.

## Status

The block is **not signed off**, and release 1.0 is not made. Run run4, `make signoff` from
a clean checkout with the new power grid and the ECO stage, was still in detailed routing
at hand-in: its first three passes left 65,650, 15,566 and 13,271 violations, each after
about half an hour. So this revision has no sign-off verdict, and the routed figures below are route-2's,
the last routed run (on route-1's grid, with no ECO). Each miss stands in `signoff/pending`
with its figure.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at FF | setup -411.0 ps at SS (2,328 endpoints, 155.0 ns in all), hold -106.8 ps at FF, on extracted parasitics with no repair after routing: **missed** | route-2, 33d9e7a |
| Clock, after the tree | 850 MHz at SS | +10.4 ps setup at SS, -1.8 ps hold at FF (placement parasitics, propagated clocks) | run4, a4cc32a |
| Clock, at global route | 850 MHz at SS | -361.6 ps setup at SS, -222.3 ps hold at FF (global-route parasitics, no repair) | run4, a4cc32a |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000 at 16 and at 48, also with host reads on the far tier | copy-rate, f597ccd |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, f597ccd |
| Utilization on the L-shaped core | 52% at the start | 52.1% at the floorplan (netlist cells and SRAMs) | run4, a4cc32a |
| Die area | at most 59,100 um2 | 241.9 um square bounding box of the L (237.60 um core and 2.16 um margins), 58,525 um2 | run4, a4cc32a |
| SLVT share of cells | at most 32% | 4.2% after the tree and its repair | run4, a4cc32a |
| Cells | about 100,000 at `COPY_OUTSTANDING` 16 | 91,345 after scan (ABC's buffers removed), 103,702 placed, 122,178 after the tree and hold repair | run4, a4cc32a |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | sign-off on route-1's grid: VDD 6.97%, VSS 5.55% at a far queue SRAM: **missed**. New grid, the flow's own estimate on a placed database: VDD 2.21%, VSS 1.94% | route-2, 33d9e7a; run3's placement, 77fcb17 |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 34.3%, 95th percentile 85.6% (signal nets 33.4%, 85.9%; clock nets 50.8%, 82.5%): **missed** | route-2, 33d9e7a |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | 1,979 endpoints miss by more than 20 ps; median loss 1.5 ps, 95th percentile 159.8 ps, worst 605.8 ps: **missed** | route-2, 33d9e7a |
| Port registers | within 60 um of their pin | every registered port within 60 um | route-2, 33d9e7a |
| Clock trees | insertion at most 400 ps, flop skew at most 80 ps at SS | insertion 460.7 ps, skew 178.9 ps on extracted wires: **missed** | route-2, 33d9e7a |
| Global routing | no overflow | 275 overflows after 30 rounds with the new grid: **missed** (route-2 on the old grid: none) | run4, a4cc32a |
| Detailed routing | no violation | 0 violations after 16 iterations on the old grid; run4's route was unfinished at hand-in | route-2, 33d9e7a |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 18 of 20 (90%) | signoff mutants, f597ccd |
| Coverage | 90% of lines and branches | 100% of 1,086 lines and 540 branches | signoff coverage, f597ccd |

Sign-off verdict: none for this revision. Route-1's whole `signoff run` ended in SIGNOFF
FAIL. Route-2's was cut off by a machine restart; of the groups that had finished, lock,
placement, size, structure, design, bench, coverage, grid, crossings, equivalence, LVS,
parasitics, corners, power, gate-level bench, macros and DRC passed, and slack, electrical
and IR drop had misses.

## Closed and open

Closed:
- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the ordering rules (`make model`, outside CI): no counterexample.
- RTL of every unit at full size, 22 SRAMs, clock gates and SRAMs behind wrappers. RTL freeze
  at commit 0857089. One later change, with its reason from the sign-off's RTL comparison:
  the copy read tracker is sized from the copier table (f597ccd, review row DR-15).
- Logic equivalence with the RTL: synthesis keeps every flop's RTL name, and the sign-off's
  RTL comparison proves every register and SRAM input of the final netlist (route-2).
- Self-checking testbench with a reference model, twelve runs; 28 of 30 mutants and 18 of
  20 control mutants caught; 100% line and branch coverage, in CI.
- Copy rate at both ends of the copier table (review finding DR-10, run copy-rate).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with a database per
  stage: L-shaped floorplan, pins by interface, SRAMs in facing pairs, power grid to M9,
  scan chains stitched by placement, port registers pulled to their edge, clock gates cloned
  per flop group, clock trees on the fitted RC, hold repair at FF, global and detailed
  routing on M2 to M7, an ECO stage on extracted wires, fill, GDS and hand-off views.
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).
- A power grid whose own estimate meets 3% on a placed database (`make ir-map`, run3's
  record), with the drop budget in the flow document.

Open, by class (figures in `signoff/pending`):
- Routing of the new grid: global routing leaves 275 overflows and the detailed route had
  not converged at hand-in (run4). The new M5 and M7 straps over the far queue's SRAMs meet
  the port registers and hold buffers that crowd the far corner.
- Setup: -411.0 ps at SS on route-2, and no run has yet carried the ECO stage to the end.
  The worst wires detour through the far port's edge.
- Hold: -106.8 ps at FF on route-2.
- Electrical: 2,679 pins over the 320 ps slew limit, 53 over their capacitance limit
  (route-2).
- IR drop: the new grid has no sign-off figure yet.
- Own checks: stage margins, layer RC correlation, clock insertion and flop skew (route-2
  figures above). Trial tree-c1 traced the late clock tail to four gate-tree nets that the
  router detours round the far corner.
- The copier stall's enable trees (trial stall-1) close the stall's paths by 40 ps on the
  estimate, against 22 ps without them. The flow has them from commit d431d9e on, after
  run4's commit, so no routed run has used them yet.
- The far corner itself: the far pins that face the far queue have no room within 60 um but
  the queue's pin channels and the 13 um port column (runs route-2 and run3).

Not run or not checked: `make signoff` to its end (run4 was in detailed routing at hand-in),
the ECO stage, `make handoff` on a final database of the current flow, and the sign-off's
IR drop on the new grid.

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
