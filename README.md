# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Routed batfish_pme](doc/layout_routed.png)

The picture shows the routed design of run route-1, M2 to M7 with the power straps (L-shaped
die, notch for the management core in the northeast; the two queues' SRAM blocks sit on the
south edge). It is drawn by `scripts/layout_routed_picture.py` from the final GDS (`make
picture`), which also redraws the placed view `doc/layout_placed.png`.

## Status

The block is **not signed off**. This is the first full pass: the flow runs from RTL to a
routed, filled database and a GDS, and the signoff command has run on it in both modes, so
every class of miss is known. The misses stand in `signoff/pending`, each with its figure,
and are listed below by class. Figures come from the runs named in `runs/README.rst`; the
layout figures are from run route-1 on commit 9a26369.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at FF | setup -400.4 ps at SS (867 of 49,756 endpoints, 43.98 ns in all), hold -135.2 ps at FF (1,825 endpoints), on extracted parasitics with no repair after routing: **missed** | route-1, 9a26369 |
| Clock, after the tree | 850 MHz at SS | +24.8 ps setup at SS, -2.1 ps hold at FF (placement parasitics, propagated clocks) | cts-3, 64d6cc0 |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000, also 1000 with host reads on the far tier | bench `test=workload`, 276ea01 |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, 276ea01 |
| Utilization on the L-shaped core | 52% at the start | 52.1% after placement (netlist cells and SRAMs); 58.6% after the tree and hold repair | place-9ae7c17, cts-3 |
| SLVT share of cells | at most 32% | 5.3% | cts-3, 64d6cc0 |
| Cells | planned 50,000 (ceiling 100,000) | 100,506 synthesized, 103,250 placed, 120,422 after the tree and hold repair | cts-3, 64d6cc0 |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | VDD 6.85%, VSS 5.66%, at a far queue SRAM: **missed** | route-1, 9a26369 |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 37.6%, 95th percentile 100% (signal nets 35.0%, 89.7%): **missed**; fitted layer RC 33.85 ohm/um for signals and 59.8 ohm/um for clocks | route-1, 9a26369 |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | 617 endpoints miss by more than 20 ps; median loss 13.1 ps, worst 647.4 ps: **missed** | route-1, 9a26369 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (among them routing, DRC, LVS, equivalence, gate-level bench, structure, crossings, power, sdc); rtl, ir, slack, clocks and electrical fail | route-1, 9a26369 |
| Global routing | no overflow | 0 overflow on M2 to M7 | route-1, 9a26369 |
| Detailed routing | no violation | 0 violations after 8 iterations (58.5 minutes on 8 threads); sign-off routing, DRC and LVS pass | route-1, 9a26369 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 18 of 20 (90%) | signoff mutants, 276ea01 |
| Coverage | 90% of lines and branches | 100% of 1,086 lines and 540 branches | signoff coverage, a0a0b2a |

## Closed and open

Closed:
- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the ordering rules (`make model`, outside CI): no counterexample.
- RTL of every unit at full size, 22 SRAMs, clock gates and SRAMs behind wrappers. RTL freeze
  at commit 0857089; later RTL changes each need a reason from a report, a review finding or
  a failing test, named in their commit. There has been none.
- Self-checking testbench with a reference model, twelve runs, 5.8 s of simulation; 28 of 30
  mutants and 18 of 20 control mutants caught; 100% line and branch coverage, in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with a database per
  stage: L-shaped floorplan, pins by interface, SRAMs in facing pairs, power grid to M9,
  scan chains stitched by placement, clock trees, hold repair at FF, global and detailed
  routing on M2 to M7, fill, GDS and hand-off views.
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).
- Global routing with no overflow (DR-9 and DR-11).

Open, by class (figures in `signoff/pending`):
- Setup: -400.4 ps at SS, 867 endpoints, and -43.1 ps at `scan_out[1]`. No repair has run
  on routed wires yet; the worst path is the copier stall into the far queue's slice registers.
- Hold: -135.2 ps at FF, 1,825 endpoints (605 at SS). The tree was built on an M5 clock wire
  estimate of 19 ohm/um; the routed clock nets fit 60 ohm/um, and gated subtrees reach flops
  spread along the datapath.
- Electrical: 1,816 pins over the 320 ps slew limit, 14 over their capacitance limit.
- IR drop: 6.85% on VDD and 5.66% on VSS at a far queue SRAM, against 3%.
- Logic: the sign-off's RTL comparison leaves 6,768 registers and 90 SRAM inputs unproved,
  because 1,335 RTL registers that synthesis removed have no partner. Equivalence with the
  synthesized netlist and the gate-level bench pass.
- Own checks: stage margins (617 endpoints), layer RC correlation (37.6% median), clock
  spread (172.6 ps against 80) and insertion (476.9 ps against 400), port registers (510
  ports farther than 60 um from their pin).
- Cell count: 120,422 in the final netlist against the planned 50,000 (100,506 after
  synthesis, within the sign-off's 1.5 times the plan). About 23,900 flops of the 512-bit
  datapath, each with an inverter because the scan flop has only QN, and 12,758 hold buffers.
- Clocks: port registers up to 78.0 ps off the mean clock arrival (limit 58.8 ps, 102 of 7,226
  at SS), and 69 clock pins over the 60 ps slew limit at TT (worst 390.1 ps).

Not run or not checked: `make signoff` in one piece from a clean checkout (route-1 ran the
same stages, the command and every own check one at a time, with the tree and repair built
in a scratch folder and copied in); the copy rate at `COPY_OUTSTANDING` 16 and 48 on its own
(the bench may not override the parameter, so only the built value, 16, is measured); an ECO
stage on the routed database (`flow/batfish_pme/eco.tcl` is still empty).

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
