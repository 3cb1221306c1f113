# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Routed batfish_pme](doc/layout_routed.png)

The picture shows the final database of run22: standard-cell density on 4.32 um tiles,
the 22 SRAMs by unit and the pins coloured by interface, on the L-shaped die with the notch
for the management core in the northeast and the macro-free corridor below it. It is drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py` (`make picture`), which also draws
the placed view (`doc/layout_placed.png`, run21's placement, which run22 keeps).

## Status

The block is **not signed off**. The RTL at this commit holds both mends of a page that waits
for the copier (5f5e617, 196def3, below), and its layout is run22: the placement, clock tree
and routes of run21 (`make final` from a clean clone of 5044689, 12 threads, on the outline of
the RTL freeze, which the mended netlist fills to 54.4%) and the ECO stage of 471f8d6 on a copy
of that build (run records run21 and run22). Its one ECO round took setup at SS from -50.0 to -18.1 ps and slew pins from 626 to 17 on the flow's extraction; the round had to route the whole block again after the router stopped on a pin without access point (DRT-1231), so the stage's 50 minutes allowed no second round.

Run22's sign-off (`bash scripts/run_signoff.sh 15`; `signoff run --record` with 15 jobs, on a pending list that held only the layer RC correlation row) failed slack (setup -20.2 ps at SS, hold -1.2 ps at FF) and electrical (12 slew pins at SS). Size, placement, structure, design, grid, crossings, equiv, lvs, rtl, coverage, macros, parasitics, corners, bench, drc, routing, mutants, gatesim, power and ir passed. Clocks, constrained, sdc and goals passed too: **SIGNOFF FAIL** (25 passed; failed: slack, electrical). Its figures are in `runs/signoff.csv`. This commit adds pending rows for those misses, and `signoff run --only slack,electrical` on the same build reads both groups as open with them. Of the project's own checks, the layer RC correlation, the clock trees (85.9 ps of `clk` flop skew against 80 ps) and the four-state check (Icarus stops on an internal assertion, see Open) fail.

The table gives run22's figures where it has them and names the run of every other figure.
Run17 (`make signoff` of e748e01, the RTL before 5f5e617 and 196def3) is the last layout that
met setup, hold, slew and capacitance at sign-off. The bench, mutant and coverage figures are
those of this RTL and testbench: `make ci`'s steps passed on a clean clone of 032653a (3
threads), which differs from this commit in the ECO file, documents and run records only.

Since the RTL freeze, six faults that directed tests found have been mended, each with a
test that fails on the earlier RTL (`+test=reset_command`, `fail_stop`, `fail_done`,
`end_error`, `fail_waiting` and `written_waiting`, which also run inside the bench group's
`core_reset` and `errors` runs, since the group allows twelve runs):
- The control port drops a `CMD_OP` write that meets a core reset and answers it SLVERR,
  where the earlier RTL could carry the command out after the reset (7786deb).
- After a page fails, the copier picks no further line of it, and a page that failed while
  it waited is not read at all (2e65dc8).
- A failed page is done only once its slot has no copier read outstanding and the
  destination's newest write at that moment is acknowledged (2e65dc8).
- A destination write error that `END` waits for sets the slot's `FAILED` bit at completion
  (2e65dc8).
- A page that fails while it waits for the copier, as its next page or in its FIFO, is done
  once the destination has acknowledged the writes accepted at the failure, without waiting
  for the pages ahead of it (5f5e617). The test holds the reads of the page ahead for 600
  cycles and fails one waiting page, or all sixteen, by a write error on either tier; DONE
  now follows within 45 cycles of the error, where the earlier RTL set it 549 to 573 cycles
  later, once the copier reached the page.
- A page that the host writes in whole while it waits for the copier, as its next page, in its
  FIFO or as a current page that cannot pick for a table full of the reads ahead, is done
  once the destination has acknowledged the writes accepted when its last line was written,
  and it is never read (196def3). The test (`+test=written_waiting`) holds the reads of the
  page ahead and writes one waiting page, two, or all sixteen in whole; DONE now follows 5 to
  11 cycles after the last B response, where the earlier RTL set it 341 to 1,283 cycles later.
  Pages with 63 lines written, or with none, still wait for the copier.

Commits after e748e01 add the fifth and sixth mends and their tests (5f5e617, e24997c,
f403106; 196def3, 0149a14 to 16f9e62), keep the outline of the RTL freeze in the flow
(97b9373) and allow it 50% to 56% utilization (473c80b), change the ECO stage (471f8d6), and
change documents, pictures, run records and `signoff/pending`.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at every corner | on the flow's extraction of the final database: setup -18.1 ps at SS in `func` (`near_wready` to `near_wdata[302]`'s register; 12 endpoints, TNS -72.0 ps), hold -1.1 ps at FF: **missed**. At sign-off: setup -20.2 ps at SS in `func` (the same path; 14 endpoints, -87.6 ps in all; +111.6 ps at TT, +168.0 ps at FF, +1.61 ns in `shift`) and hold -1.2 ps at FF in both modes (`replay_data[424]` to a host replay slice register, 1 endpoint): **missed**. Run17, the RTL before the last two mends, met it at sign-off (+3.4 ps, +4.6 ps) | run22, 471f8d6 |
| Clock, at global route | 850 MHz at SS | -9.5 ps setup at SS, -4.1 ps hold at FF (run17 -20.8 and -5.9 ps) | run21, 5044689 |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000 at 16 in the bench group, also with host reads on the far tier; 1000 at 16 and at 48 under Verilator 5.046 and 5.032 (run copy-rate) | CI steps on a clean clone of 032653a; copy-rate, 3e7613e |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, CI steps on 032653a |
| Utilization on the L-shaped core | 52% at the start | 54.4% at the floorplan (netlist cells and SRAMs on the outline of the RTL freeze, which the die-area limit holds; the flow allows 50% to 56%); the floorplan check reads 55.2% on the placed database. Run17's netlist, before the last two mends, filled 52.0% | run21, 5044689; CI steps on 032653a |
| Die area | at most 59,100 um2 | 243.0 um square bounding box of the L (238.68 um core and 2.16 um margins), 59,049 um2; the L itself is 44,807 um2 | run21, 5044689 (the outline of run17) |
| SLVT share of cells | at most 32% | 6.0% in the final database | run22, 471f8d6 |
| Cells | about 100,000 at `COPY_OUTSTANDING` 16 | 98,411 after scan, 112,357 placed, 129,653 in the final database (13,954 hold buffers at the tree, 468 ECO cells in one round) | run21, 5044689; run22, 471f8d6 |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | 15.7 mV (2.25%) on VDD, 13.7 mV (1.95%) on VSS in the sign-off's static analysis: met (ir group passed) | run22, 471f8d6 |
| Slew and capacitance | Liberty and SDC limits | on the flow's extraction: 17 slew pins at SS, worst 341.6 ps against 320 ps (`u_pipeline.s3_data_q[27]`'s D pin), no capacitance pin: **missed**. At sign-off: 12 pins over at SS in both modes, worst 340.8 ps at the same pin: **missed**. | run22, 471f8d6 |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 32.0%, 95th percentile 85.8% on 16,955 nets (signal 31.0%, 85.8%; clock 51.8%, 86.1%): **missed**; the global route's estimate on run5's database gives 24.1% and 60.4% (trial rc-3) | run22, 471f8d6 |
| Layer RC refit | two fits in a row within 2% per value | run13 against run12: resistances within 0.42%, capacitances within 1.74% (clock wire C): met | run13, 72de629 |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | none on the final database (28 on the detailed route before the ECO; median loss 0.5 ps, 95th percentile 49.8 ps): met | run22, 471f8d6 |
| Port registers | within 60 um of their pin | every registered port within 55.1 um | run22, 471f8d6 |
| Clock trees | insertion at most 400 ps, flop skew at most 80 ps at SS | `clk` flops 262.4 to 348.2 ps on extracted wires: insertion met, skew 85.9 ps **missed** (run17 62.2 ps) | run22, 471f8d6 |
| Port registers' clock arrival | within 58.8 ps of the mean at SS | 32.2 ps at SS (21.8 at TT, 23.0 at FF): met in the sign-off's clocks group (run17 39.1) | run22, 471f8d6 |
| Clock slew | 60 ps at clock pins | 35.6 ps at TT: met in the sign-off's clocks group | run22, 471f8d6 |
| Global routing | no overflow | none, in 15 minutes | run21, 5044689 |
| Detailed routing | no violation | 0 violations in 59 minutes; the ECO round's route of the whole block (after DRT-1231) 0 violations in its 9th pass. The sign-off's routing and drc groups passed. | run21, 5044689; run22, 471f8d6 |
| DRC and LVS | the kit's decks | DRC and LVS groups passed | run22, 471f8d6 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20: the mutants group passed | CI steps on 032653a |
| Coverage | 90% of lines and branches | 100% of lines and branches: the coverage group passed | CI steps on 032653a |

The total power of the workload run is 206.1 mW at TT in run22's sign-off (165.4 mW in the SRAMs, 14.6 mW in the clock network), most of it in the SRAMs' Liberty figures, which are typical only, so power is an estimate.

## Closed and open

Closed:
- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the ordering rules (`make model`, outside CI): no counterexample.
- RTL of every unit at full size, 22 SRAMs, clock gates and SRAMs behind wrappers. RTL freeze
  at commit 0857089. Later changes, each with its reason: the copy read tracker is sized from
  the copier table (f597ccd, from the sign-off's RTL comparison, review row DR-15), and the
  six mends above (7786deb, 2e65dc8, 5f5e617, 196def3), each from a failing directed test.
- Logic equivalence with the RTL: synthesis keeps every flop's RTL name, and the sign-off's
  RTL comparison and equivalence groups pass on the final netlist (run5 to run17 and run22).
- Self-checking testbench with a reference model, twelve runs (the most the bench group
  takes), the six directed tests of the mends among them; 28 of 30 mutants and 18 of 20
  control mutants caught; 100% line and branch coverage, in CI.
- Copy rate at both ends of the copier table (review finding DR-10, run copy-rate), under
  Verilator 5.046 and the Debian package's 5.032.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with a database per
  stage: L-shaped floorplan, pins by interface in data-flow order, SRAMs in facing pairs,
  power grid to M9, scan chains stitched by placement, port registers pulled to their edge,
  clock gates cloned per flop group, planned buffer trees on the copier stall's enables,
  the skid selects, the core reset and the scan enable, clock trees on the fitted RC, port
  budgets from the register nearest the mean on each stage's own wires, hold repair at FF, a
  resistance-aware global route and a detailed route on M2 to M7, an ECO stage on extracted
  wires with up to three rounds within 50 minutes, each of which routes the whole block again
  when the router stops on a pin without access point, fill, GDS and hand-off views (`make
  handoff`).
- Layout of both waiting-page mends (run21 and run22): floorplan on the kept outline at 54.4%,
  no global-route overflow, a clean detailed route and a clean ECO route of the whole block.
- Routing, DRC, LVS and equivalence on run22: the sign-off's routing, drc, lvs, equiv and rtl
  groups pass; stage margins and port registers pass (no endpoint that met setup after the
  tree's repair misses by more than 20 ps; every registered port within 55.1 um).
- Layer RC refit: run13's fit is within 2% of run12's on every value (1.74% at most).
- Static IR drop: the grid with M8 and M9 at 10.8 um and M7 straps over the SRAMs is within
  its limits in the sign-off's analysis (run17 and run5 to run16); the old grid read 6.97% and
  5.55% (route-2).
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).

Open (figures in `signoff/pending` where the sign-off judged them):
- Timing closure of the mended RTL: run22 misses setup by 18.1 ps at SS and hold by 1.1 ps at
  FF on the flow's extraction, with 17 slew pins over the limit, after one ECO round; a
  second round did not fit in the stage's 50 minutes, since the round had to route the whole
  block again. The worst paths start at the `near_wready` and `host_drs_ready` inputs, each of
  which enables a whole 512-bit data register. At sign-off: setup -20.2 ps at SS, hold -1.2 ps at FF, 12 slew pins, and a `clk` flop skew of 85.9 ps against 80 ps (`make clock-trees`).
- Repeatability: run21 repeated run20's content and thread count, gave the same figures up to
  the tree's repair, and differed from the global route on (-9.5 against -8.5 ps there,
  -50.0 against -41.5 ps at the detailed route); the cause is not found.
- Layer RC correlation: median 32.0%, 95th percentile 85.8% on run22 (run17 30.8% and 85.8%).
  Three attempts missed for one cause (route-1's fit, route-2's refit, and the global route's
  estimate at 24.1% and 60.4% in trial rc-3): the detailed router's detours and cuts differ
  from any earlier estimate net by net, and many nets run on M6 and M7, where the single
  signal wire value of the estimate is up to three times the extracted delay. This own check
  keeps the block from being signed off.
- DRT-1231: every ECO round since run10 has stopped once on a pin without access point
  whose net and neighbours the round had not changed (run17: the D pin of `far_awaddr[9]`'s
  register; run18 to run22: mostly scan enable pins of flops on nets of the scan enable tree,
  in run20 the same pin in both rounds), and then routed the whole block again, which takes
  about an hour; the cause is not found.
- Mutants: four survivors (two in each set) are not caught by any test. Entry 15 of the
  copier's page FIFO is never written, since an accepted START finds at most 14 pages there,
  so the two survivors on it cannot be reached: its slot compare against `END`, and the
  inverted match term of its written-line clock gate's enable. The stuck-at-0 test enable of a
  copier line buffer clock gate shows only with `test_mode` or `scan_en` high, which the bench
  holds low as the interface requires. The survivor in the decide stage's skip of a killed
  line (the match term stuck at 0) changes only copier read IDs and the cycle of some copier
  reads, which the interface leaves open.

Not run or not checked: a routed round of the ECO's clock balance; the detailed route of
trials tree-drs and pb-1; a layer RC refit committed from run14 on; `signoff run --release`;
a clean `make final` of 471f8d6 (run22 kept run21's global and detailed routes, see its
record); the whole of `make ci` on one clean clone of this commit (its five steps passed on a
clean clone of 032653a, which differs from this commit in the ECO file, documents and run
records only, and which CI's flow step, through global placement, does not read).
`make four-state` cannot run on the RTL since 5f5e617: Icarus Verilog 13.0 stops on an
internal assertion (`elab_expr.cc:2677`) at the copier's FIFO barrier compare, a member select
of a packed struct array element in a loop, so the check fails (listed in `signoff/pending`);
it has no stand-in.

## Release

Release 1.1 is the design and flow of commit e748e01 as run17 built and judged it, from a
clean checkout with `make signoff`. It is **not signed off**: the layer RC correlation target
is missed. Its sign-off run failed only on stale pending rows; `signoff run --release` has
not been run on its build. It has the faults that 5f5e617 and 196def3 mend, and no release of
the mended RTL has been made: run22 misses timing. Release 1.0 (commit beeadc0, run15's build) is replaced: it
has the four faults that 7786deb and 2e65dc8 mend.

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
