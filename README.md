# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Routed batfish_pme](doc/layout_routed.png)

The picture shows the final database of run17: standard-cell density on 4.32 um tiles,
the 22 SRAMs by unit and the pins coloured by interface, on the L-shaped die with the notch
for the management core in the northeast and the macro-free corridor below it. It is drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py` (`make picture`), which also draws
the placed view (`doc/layout_placed.png`, run17).

## Status

The block is **not signed off**. The layer RC correlation target is missed (see Open), and the
RTL at this commit, with the fifth mend below (5f5e617), has no finished layout yet. Run18
laid it out on an outline derived again from the mended netlist, which rounded up to a
59,575 um2 bounding box, over the die-area limit, and was stopped in its ECO stage. The flow
now keeps the outline of the RTL freeze (97b9373). Run19, `make signoff` of that commit with
15 threads, had reached its second ECO round when this commit was made: -96.2 ps of setup and
580 slew pins at the detailed route, -15.4 ps and 70 slew pins after the first round (run
record run19).

The table gives the figures of run17, the last whole run: `make signoff` from a clean clone
of e748e01, the RTL before 5f5e617, on the same 243.0 um outline. It met setup (+3.4 ps at
SS), hold (+4.6 ps at FF), slew and capacitance at every corner in both modes after three ECO
rounds, with clean routing and DRC, and its stage margins passed. Its sign-off failed only on
stale pending rows, under which nothing failed. The mended RTL's bench, mutant and coverage
figures are those of this RTL and testbench (a clean clone of eaaf60b, 4 threads).

Since the RTL freeze, five faults that directed tests found have been mended, each with a
test that fails on the earlier RTL (`+test=reset_command`, `fail_stop`, `fail_done`,
`end_error` and `fail_waiting`, which also run inside the bench group's `core_reset` and
`errors` runs, since the group allows twelve runs):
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

Commits after e748e01 add the fifth mend and its tests (5f5e617, e24997c, f403106), keep the
outline of the RTL freeze in the flow (97b9373), and change documents, pictures, run records
and `signoff/pending`.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at every corner | setup +3.4 ps at SS in `func` (`host_drs_ready` to `host_drs_data[89]`), +126.2 ps at TT, +188.6 ps at FF, +1.67 ns in `shift`; hold +4.6 ps at FF in both modes: **met** (run15 +0.1 and +2.7 ps; run16 -45.6 and -17.0 ps with no ECO round kept) | run17, e748e01 |
| Clock, at global route | 850 MHz at SS | -20.8 ps setup at SS, -5.9 ps hold at FF (run16 -19.5 and -16.2 ps) | run17, e748e01 |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000 at 16 in the bench group; 1000 at 16 and at 48, also with host reads on the far tier, under Verilator 5.046 and 5.032 (run copy-rate) | run17, e748e01; copy-rate, 3e7613e |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, run17's sign-off |
| Utilization on the L-shaped core | 52% at the start | 52.0% at the floorplan (netlist cells and SRAMs); the mended netlist of 5f5e617 fills 52.5% of the same outline (run19's floorplan) | run17, e748e01; run19, 97b9373 |
| Die area | at most 59,100 um2 | 243.0 um square bounding box of the L (238.68 um core and 2.16 um margins), 59,049 um2; the L itself is 44,807 um2 | run17, e748e01 |
| SLVT share of cells | at most 32% | 5.8% in the final database | run17, e748e01 |
| Cells | about 100,000 at `COPY_OUTSTANDING` 16 | 92,294 after scan, 105,694 placed, 121,133 in the final database (12,343 hold buffers at the tree, 614 ECO cells in three rounds); the mended netlist of 5f5e617 has 94,076 after scan (run19) | run17, e748e01; run19, 97b9373 |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | 15.7 mV (2.25%) on VDD, 1.95% on VSS in the sign-off's analysis: met | run17, e748e01 |
| Slew and capacitance | Liberty and SDC limits | worst slew 0.319 ns against 0.320 ns at SS, capacitance within its limits: **met** (run15: 19 slew pins at SS; run16: 406) | run17, e748e01 |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 30.8%, 95th percentile 85.8% on 16,862 nets (signal 29.7%, 85.8%; clock 55.1%, 86.4%): **missed**; the global route's estimate on run5's database gives 24.1% and 60.4% (trial rc-3) | run17, e748e01 |
| Layer RC refit | two fits in a row within 2% per value | run13 against run12: resistances within 0.42%, capacitances within 1.74% (clock wire C): met | run13, 72de629 |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | none on the final database (88 on the detailed route before the ECO; median loss 0.6 ps, 95th percentile 38.4 ps): met | run17, e748e01 |
| Port registers | within 60 um of their pin | every registered port within 55.5 um | run17, e748e01 |
| Clock trees | insertion at most 400 ps, flop skew at most 80 ps at SS | `clk` flops 310.9 to 373.1 ps on extracted wires: insertion and skew (62.2 ps) met (run15 79.2 ps, run16 75.9 ps) | run17, e748e01 |
| Port registers' clock arrival | within 58.8 ps of the mean at SS | 39.1 ps at SS (26.1 at TT, 18.9 at FF): met in the sign-off's clocks group (run15 42.3) | run17, e748e01 |
| Clock slew | 60 ps at clock pins | 30.6 ps at TT: met in the sign-off's clocks group | run17, e748e01 |
| Global routing | no overflow | none, in 12 minutes | run17, e748e01 |
| Detailed routing | no violation | 0 violations in 58 minutes; the three ECO rounds' routes 0 violations (round 1 after DRT-1231 as a route of the whole block, clean in its 8th pass); routing group passed | run17, e748e01 |
| DRC and LVS | the kit's decks | DRC and LVS groups passed | run17, e748e01 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20: the mutants group passed | f403106, and run17 on e748e01 |
| Coverage | 90% of lines and branches | 100% of lines and branches: the coverage group passed | f403106, and run17 on e748e01 |

The total power of the workload run is 204.8 mW at TT, most of it in the SRAMs' Liberty figures,
which are typical only, so power is an estimate.

## Closed and open

Closed:
- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the ordering rules (`make model`, outside CI): no counterexample.
- RTL of every unit at full size, 22 SRAMs, clock gates and SRAMs behind wrappers. RTL freeze
  at commit 0857089. Later changes, each with its reason: the copy read tracker is sized from
  the copier table (f597ccd, from the sign-off's RTL comparison, review row DR-15), and the
  five mends above (7786deb, 2e65dc8, 5f5e617), each from a failing directed test.
- Logic equivalence with the RTL: synthesis keeps every flop's RTL name, and the sign-off's
  RTL comparison and equivalence groups pass on the final netlist (run5 to run17).
- Self-checking testbench with a reference model, twelve runs (the most the bench group
  takes), the five directed tests of the mends among them; 28 of 30 mutants and 18 of 20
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
  wires with up to three rounds, each of which routes the whole block again when the router
  stops on a pin without access point, fill, GDS and hand-off views (`make handoff`).
- Setup, hold, slew and capacitance at every corner in both modes (run17), with three ECO
  rounds kept: -56.0 ps setup and 332 slew pins at the detailed route, +0.9 ps and none after
  the third round on the flow's extraction, +3.4 ps at sign-off.
- Routing and DRC: no global-route overflow, a clean detailed route and three clean ECO routes
  (run17). Run16's one M4 spacing violation against `VDD` came from a detailed route that no
  ECO route replaced.
- Clock trees: `clk` flops 310.9 to 373.1 ps at SS on extracted wires (62.2 ps against 80,
  insertion within 400; run17). Run15 read 79.2 ps and run16 75.9 ps.
- Stage margins: no endpoint that met setup after the tree's repair misses by more than 20 ps
  on run17's final database (88 on the detailed route before the ECO).
- Layer RC refit: run13's fit is within 2% of run12's on every value (1.74% at most).
- Static IR drop: the grid with M8 and M9 at 10.8 um and M7 straps over the SRAMs is within
  its limits in the sign-off's analysis (run17 and run5 to run16); the old grid read 6.97% and
  5.55% (route-2).
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).

Open (figures in `signoff/pending`):
- Layout of the mended RTL: the RTL of 5f5e617 has no finished layout on the kept outline.
  Run19 had reached its second ECO round at this commit (run record run19).
- Layer RC correlation: median 30.8%, 95th percentile 85.8% on run17 (run15 32.1% and 87.6%).
  Three attempts missed for one cause (route-1's fit, route-2's refit, and the global route's
  estimate at 24.1% and 60.4% in trial rc-3): the detailed router's detours and cuts differ
  from any earlier estimate net by net, and many nets run on M6 and M7, where the single
  signal wire value of the estimate is up to three times the extracted delay. This own check
  keeps the block from being signed off.
- Timing margin: run17 meets setup by 3.4 ps and hold by 4.6 ps. Every ECO round since run10
  has stopped once on DRT-1231 at a pin whose net and neighbours the round had not changed
  (run17: the D pin of `far_awaddr[9]`'s register; run18 and run19: scan enable pins of
  flops on nets of the scan enable tree), and then routed the whole block again; the cause is
  not found.
- Mutants: four survivors (two in each set) are not caught by any test. Entry 15 of the
  copier's page FIFO is never written, since an accepted START finds at most 14 pages there,
  so the two survivors on it cannot be reached: its slot compare against `END`, and the
  inverted match term of its written-line clock gate's enable. The stuck-at-0 test enable of a
  copier line buffer clock gate shows only with `test_mode` or `scan_en` high, which the bench
  holds low as the interface requires. The survivor in the decide stage's skip of a killed
  line (the match term stuck at 0) changes only copier read IDs and the cycle of some copier
  reads, which the interface leaves open.

Not run or not checked: a routed round of the ECO's clock balance; the detailed route of
trials tree-drs and pb-1; a layer RC refit committed from run14 to run17; `signoff run
--release` on run17's build; the whole of `make ci` on one clean clone of this commit (its
function and coverage steps passed on a clean clone of eaaf60b, and its flow, floorplan check,
failing case and early check on one of 2b15164, which differ from this commit in documents
and run records only).

## Release

Release 1.1 is the design and flow of commit e748e01 as run17 built and judged it, from a
clean checkout with `make signoff`. It is **not signed off**: the layer RC correlation target
is missed. Its sign-off run failed only on stale pending rows (see Status); `signoff run
--release` has not been run on its build. It has the fault that 5f5e617 mends, and no release
of the mended RTL has been made. Release 1.0 (commit beeadc0, run15's build) is replaced: it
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
