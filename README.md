# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Routed batfish_pme](doc/layout_routed.png)

The picture shows the routed design of run route-2: standard-cell density on 4.32 um tiles,
the 22 SRAMs by unit and the pins coloured by interface, on the L-shaped die with the notch
for the management core in the northeast. It is drawn by `scripts/layout_dump.tcl` and
`scripts/layout_picture.py` (`make picture`), which also redraw the placed view
`doc/layout_placed.png`.

## Status

The block is **not signed off**. Run route-2 took the current flow from an empty build
folder to a routed, filled database and a GDS, and the signoff command and every own check
ran on it, but the post-route ECO stage is not written yet, so no repair has seen routed
wires. `make signoff` has not yet run in one piece from a clean checkout. The misses stand
in `signoff/pending`, each with its figure, and are listed below by class. Layout figures
are from run route-2 (commit 33d9e7a, RTL of f597ccd) unless another run is named.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at FF | setup -411.0 ps at SS (2,328 endpoints, 155.0 ns in all), hold -106.8 ps at FF, on extracted parasitics with no repair after routing: **missed** | route-2, 33d9e7a |
| Clock, after the tree | 850 MHz at SS | +8.9 ps setup at SS, -7.8 ps hold at FF (placement parasitics, propagated clocks) | route-2, 33d9e7a |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000 at 16 and at 48, also with host reads on the far tier | copy-rate, f597ccd |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, f597ccd |
| Utilization on the L-shaped core | 52% at the start | 52.1% at the floorplan (netlist cells and SRAMs) | route-2, 33d9e7a |
| Die area | at most 59,100 um2 | 241.9 um square bounding box of the L (237.60 um core and 2.16 um margins) | route-2, 33d9e7a |
| SLVT share of cells | at most 32% | 4.3% | route-2, 33d9e7a |
| Cells | about 100,000 at `COPY_OUTSTANDING` 16 | 99,416 synthesized, 103,565 placed, 117,931 after the tree and hold repair | route-2, 33d9e7a |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | VDD 6.85%, VSS 5.66%, at a far queue SRAM, on route-1's grid: **missed** | route-1, 9a26369 |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 34.3%, 95th percentile 85.6% (signal nets 33.4%, 85.9%; clock nets 50.8%, 82.5%): **missed** | route-2, 33d9e7a |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | 1,979 endpoints miss by more than 20 ps; median loss 1.5 ps, 95th percentile 159.8 ps, worst 605.8 ps: **missed** | route-2, 33d9e7a |
| Port registers | within 60 um of their pin | every registered port within 60 um | route-2, 33d9e7a |
| Clock trees | insertion at most 400 ps, flop skew at most 80 ps at SS | insertion 460.7 ps, skew 178.9 ps on extracted wires: **missed** | route-2, 33d9e7a |
| Global routing | no overflow | 0 overflow on M2 to M7 | route-2, 33d9e7a |
| Detailed routing | no violation | 0 violations after 16 iterations (61 minutes on 10 threads) | route-2, 33d9e7a |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 18 of 20 (90%) | signoff mutants, f597ccd |
| Coverage | 90% of lines and branches | 100% of 1,086 lines and 540 branches | signoff coverage, f597ccd |

Sign-off verdict: none yet for route-2. Its `signoff run --record` was cut off by a machine
restart before it ended. Of the groups that had finished, lock, placement, size, structure,
design, bench, coverage, grid, crossings, equivalence, LVS, parasitics, corners, power,
gate-level bench, macros and DRC passed; slack, electrical and IR drop had misses (see
`signoff/pending`); the rtl group failed only on pending rows for misses that no longer
exist, which are now removed. Route-1's whole run ended in SIGNOFF FAIL.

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
  routing on M2 to M7, fill, GDS and hand-off views.
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).
- Port registers within 60 um of their pins.

Open, by class (figures in `signoff/pending`):
- Post-route ECO: the stage (`15_eco`) is not written yet, so route-2's setup, hold, slew
  and capacitance misses have seen no repair on routed wires.
- Setup: -411.0 ps at SS, 2,328 endpoints. The worst wires were routed up to 6.7 times
  their Steiner length through the far port's edge, where the pulled port registers now
  crowd the far queue's pin channels.
- Hold: -106.8 ps at FF.
- Electrical: 2,679 pins over the 320 ps slew limit, 53 over their capacitance limit.
- IR drop: 6.85% on VDD and 5.66% on VSS at a far queue SRAM, against 3% (route-1's grid,
  which route-2 kept).
- Own checks: stage margins (1,979 endpoints), layer RC correlation (34.3% median), clock
  insertion (460.7 ps against 400) and flop skew (178.9 ps against 80).
- The copier stall's planned buffer tree to every gate enable is not built. The enables are
  timed to their gate's clock pin, about 130 ps ahead of its flops (run cts-9).

Not run or not checked: `make signoff` in one piece from a clean checkout; `make handoff`
on route-2; the IR map of a new grid.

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
| `make model` | the Murphi models (about 7 minutes) |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.

## Documents

- `doc/plan.rst`: the plan (specification, units, pipeline, clocking, floorplan, budgets)
- `doc/interface.rst`: ports, registers and every outcome a testbench checks
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/models.rst`: the Murphi models
- `doc/flow.rst`: the flow, the floorplan derivation, the clock trees and the stage margins
- `runs/README.rst`: the table of runs, with a record of each run that decided something
