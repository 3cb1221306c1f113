# Batfish-PME

Batfish-PME is the page migration and remap engine of a tiered CXL memory expander. It sits
between the CXL controller's transaction layer and two AXI4 memory controllers, a DDR5 near
tier and a denser far tier, translates every host line to a tier and a frame, and lets
firmware move a page between the tiers while the host keeps using it. The block is one flat
level on ASAP7 with 22 SRAMs, built for 850 MHz at SS (0.63 V, 100 C).

![Routed batfish_pme](doc/layout_routed.png)

The picture shows the final database of run15: standard-cell density on 4.32 um tiles,
the 22 SRAMs by unit and the pins coloured by interface, on the L-shaped die with the notch
for the management core in the northeast and the macro-free corridor below it. It is drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py` (`make picture`), which also draws
the placed view (`doc/layout_placed.png`, run15).

## Status

The block is **not signed off**. The best whole run is run15: `make signoff` from a clean clone
of beeadc0 with an empty build folder and 11 threads, which met setup (+0.1 ps at SS) and hold
(+2.7 ps at FF) at every corner in both modes after two ECO rounds, and missed only 19 slew pins
at SS (6 at TT and FF) and the layer RC correlation target. Its verdict was SIGNOFF FAIL on
slack's two stale pending rows alone, and `signoff run --only slack,electrical` on its build,
with those rows removed, reads slack passed and electrical open. Release 1.0 is run15's build.
The table gives run15's figures unless a row names another run.

The latest whole run is run16, `make signoff` from a clean clone of 20eaece (run record run16).
It is the first whole run of the two planned trees that run15 lacked, one on the core reset
and one on the scan enable. Both did their job. No scan enable pin is among the slew misses
at any stage (run15: 16 of its 19 slew pins at sign-off), and the remap registers behind the
reset stand at +408.8 ps at the detailed route (run15 -36.3 ps). But the ECO's only round was
dropped, because its route of the whole block after DRT-1231 stalled at two spacing violations
until the round's 75-minute routing budget stopped it. The final database is therefore the
detailed route's, and run16 ended in **SIGNOFF FAIL** with routing, drc, slack and electrical
failed (setup -45.6 ps, hold -17.0 ps at FF, 406 slew pins at SS, one M4 spacing violation
against `VDD` at a near queue SRAM pin that the detailed router had counted as clean).

The head of main (93e731f) gives an ECO round's routing 100 minutes instead of 75, and routes
again on its own wires a route that ends with a few violations, where run16 dropped the round.
The same whole-block route, run again on run16's database, ended clean in its 43rd pass after
48 minutes (trial eco-retry). No whole run has used the change yet.

| Target (the specification's) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock | 850 MHz (1.176 ns) at SS, hold at every corner | setup +0.1 ps at SS in `func` (`host_drs_ready` to `host_drs_data[211]`), +5.03 ns in `shift` (10 ns clocks), met at TT and FF; hold +2.7 ps at FF in both modes: **met** (run13: setup -4.6 ps; run14: -11.8 ps and hold -1.0 ps) | run15, beeadc0 |
| Clock, at global route | 850 MHz at SS | -16.2 ps setup at SS, -16.2 ps hold at FF (30 endpoints below zero); -16.0 ps and 19 endpoints with the reset tree (trial rst-2); -19.5 ps and 59 endpoints with both trees (run16) | run15, beeadc0; rst-2, 7c3c675; run16, 20eaece |
| Copy rate at round trip = `COPY_OUTSTANDING` | 1000 lines per 1000 cycles | 1000 at 16 and at 48, also with host reads on the far tier, under Verilator 5.046 and 5.032 | copy-rate, 3e7613e |
| Host write to both tier ports | at most 12 cycles | 9 cycles | bench `test=latency`, run15's sign-off |
| Utilization on the L-shaped core | 52% at the start | 52.1% at the floorplan (netlist cells and SRAMs) | run15, beeadc0 |
| Die area | at most 59,100 um2 | 241.9 um square bounding box of the L (237.60 um core and 2.16 um margins), 58,525 um2 | run15, beeadc0 |
| SLVT share of cells | at most 32% | 4.2% in the final database | run15, beeadc0 |
| Cells | about 100,000 at `COPY_OUTSTANDING` 16 | 91,345 after scan, 103,913 placed, 118,842 in the final database (11,543 hold buffers at the tree, 939 ECO cells in two rounds) | run15, beeadc0 |
| Setup and hold uncertainty | 35 ps, 10 ps | in the SDC of both modes | |
| Static IR drop | 3% per rail, 3 mW per SRAM | 15.8 mV (2.25%) on VDD, 1.95% on VSS in the sign-off's analysis: met | run15, beeadc0 |
| Slew and capacitance | Liberty and SDC limits | 19 pins over the 320 ps slew limit at SS (6 at TT, 6 at FF, worst 0.342 ns), capacitance met: **missed** (run13: 87 at SS; run14: 17). Run16, with the scan enable tree and no ECO round kept: 406 at SS, none on a scan enable pin (run15: 16) | run15, beeadc0; run16, 20eaece |
| Layer RC correlation on nets over 20 um | median 5%, 95th percentile 12% | median 32.1%, 95th percentile 87.6% on 16,688 nets (signal 31.1%, 87.6%; clock 57.8%, 89.1%): **missed**; the global route's estimate on run5's database gives 24.1% and 60.4% (trial rc-3) | run15, beeadc0 |
| Layer RC refit | two fits in a row within 2% per value | run13 against run12: resistances within 0.42%, capacitances within 1.74% (clock wire C): met. A fit on run15 (not committed) is within 1.70% of run13's per layer and via, 2.47% on the clock wire resistance | run13, 72de629; run15, beeadc0 |
| Stage margins | no endpoint that meets timing after the tree misses by over 20 ps after routing | none on the final database (62 on the detailed route before the ECO; median loss 0.2 ps, 95th percentile 34.3 ps): met | run15, beeadc0 |
| Port registers | within 60 um of their pin | every registered port within 60 um | run15, beeadc0 |
| Clock trees | insertion at most 400 ps, flop skew at most 80 ps at SS | `clk` flops 272.7 to 352.0 ps on extracted wires: insertion and skew (79.2 ps) met (run13: 62.2 ps; run16: 272.0 to 347.9 ps, 75.9 ps) | run15, beeadc0 |
| Port registers' clock arrival | within 58.8 ps of the mean at SS | 42.3 ps at SS: met in the sign-off's clocks group (run13: 33.7) | run15, beeadc0 |
| Clock slew | 60 ps at clock pins | 32.4 ps: met in the sign-off's clocks group | run15, beeadc0 |
| Global routing | no overflow | none, in 11 minutes | run15, beeadc0 |
| Detailed routing | no violation | 0 violations, 53 minutes; both ECO rounds' routes of the whole block 0 violations. Run16 kept its detailed route, which the router counted as clean and in which the sign-off finds one M4 spacing violation against `VDD` at a near queue SRAM pin | run15, beeadc0; run16, 20eaece |
| DRC and LVS | the kit's decks | DRC and LVS groups passed (run16: DRC failed on the M4 spacing violation above) | run15, beeadc0; run16, 20eaece |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20: the mutants group passed | run15, beeadc0 |
| Coverage | 90% of lines and branches | 100% of lines and branches: the coverage group passed | run15, beeadc0 |

Sign-off groups in run15 (`signoff run --record`, both modes): 26 passed (among them rtl,
equiv, lvs, drc, grid, ir, power, routing, clocks, crossings, bench, coverage, mutants,
gatesim, macros, sdc, exceptions, constrained and goals); electrical open; slack failed on the
two stale pending rows alone (see Status). The total power of the workload run is 204.4 mW at
TT, most of it in the SRAMs' Liberty figures, which are typical only, so power is an estimate.

## Closed and open

Closed:
- Interface specification, plan, integration notes and review table (`doc/`).
- Murphi models of the ordering rules (`make model`, outside CI): no counterexample.
- RTL of every unit at full size, 22 SRAMs, clock gates and SRAMs behind wrappers. RTL freeze
  at commit 0857089. One later change, with its reason from the sign-off's RTL comparison:
  the copy read tracker is sized from the copier table (f597ccd, review row DR-15).
- Logic equivalence with the RTL: synthesis keeps every flop's RTL name, and the sign-off's
  RTL comparison and equivalence groups pass on the final netlist (run5 to run16).
- Self-checking testbench with a reference model, twelve runs; 28 of 30 mutants and 18 of
  20 control mutants caught; 100% line and branch coverage, in CI.
- Copy rate at both ends of the copier table (review finding DR-10, run copy-rate), under
  Verilator 5.046 and the Debian package's 5.032. The bench failed at `COPY_OUTSTANDING` 48
  under 5.032, which keeps a task's automatic variables from one call to the next, so the
  firmware drew a stale entry for a page that was migrating. Its random START now empties the
  list first, and the whole bench group passes under both versions.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS with a database per
  stage: L-shaped floorplan, pins by interface in data-flow order, SRAMs in facing pairs,
  power grid to M9, scan chains stitched by placement, port registers pulled to their edge,
  clock gates cloned per flop group, planned buffer trees on the copier stall's enables,
  the skid selects, the core reset and the scan enable (the last two from run16), clock trees
  on the fitted RC, port budgets from the register nearest the mean on each stage's own wires,
  hold repair at FF, a resistance-aware global route and a detailed route on M2 to M7, an
  ECO stage on extracted wires with up to three rounds, each of which routes the whole block
  again when the router stops on a pin without access point, fill, GDS and hand-off views
  (`make handoff`, run15).
- Setup at every corner in both modes (run15: +0.1 ps at SS in `func`). The second ECO round
  took the flow's worst setup from -23.1 to -0.6 ps on its extraction; run13 had missed by
  4.6 ps and run14, with one round, by 11.8 ps.
- Hold at every corner in both modes (run15: +2.7 ps at FF; run13: +4.1 ps). The flow had
  picked the register that port budgets count from on bare wires, 14 ps after the mean at FF
  on the extracted wires, so its repair saw input hold paths 14 ps easier than the sign-off
  did (trial ref); each stage now picks it on its own parasitics.
- Routing in run15: no global-route overflow, a clean detailed route and clean ECO routes
  (run8 had one M2 spacing violation against the notch's blockage, run10 to run15 none). Run16
  reopened it (see Open).
- Port skew at the port registers: 42.3 ps against 58.8 ps in the sign-off's clocks group
  (run15; run13 33.7).
- Clock trees: `clk` flops 272.7 to 352.0 ps at SS on extracted wires (79.2 ps against 80,
  insertion within 400; run15) and 272.0 to 347.9 ps in run16 (75.9 ps). Run13 read 62.2 ps
  and run14 77.6 ps. The early end is the copier's page FIFO flops and the late end the
  copier's gated line buffer (run15); the cause of the growth since run13 is not traced, and
  the spread leaves little room.
- Stage margins: no endpoint that met setup after the tree's repair misses by more than 20
  ps on run15's final database (62 on the detailed route before the ECO). Run16, without an
  ECO round, has 16 (see Open).
- Layer RC refit: run13's fit is within 2% of run12's on every value (1.74% at most).
- Static IR drop: the redesigned grid (M8 and M9 at 10.8 um, M7 straps over the SRAMs) reads
  2.25% and 1.95% in the sign-off's analysis (run5, and run10 to run15 the same), against 6.97% and 5.55% on the old grid
  (route-2). The flow's own estimate on a placed database had read 2.21% and 1.93% (trial
  grid-2).
- 16 scan chains, one clock each; the scan shift simulation passes through every chain and
  fails on a cut chain (`make scan-shift`, `make scan-shift-fails`).

Open, by class (figures in `signoff/pending`):
- Electrical: 19 slew pins at SS, 6 at TT and 6 at FF in run15 (run13 87 at SS, run14 17).
  All but three of them were scan enable pins of the near port's skid registers, in the
  read-data strip that stays 95% full. The scan enable tree of run16 removed every scan enable
  pin from the slew lists, but run16's ECO round was dropped, so its sign-off reads the
  detailed route's 406 pins at SS. The three other kinds of run15 pin (a skid register's
  output, a replay register's input and a port input buffer) are left to the ECO.
- ECO routing (run16): every ECO round since run10 has stopped once on DRT-1231 at a pin
  whose net and neighbours the round had not changed, and then routed the whole block again.
  In run16 that route stalled at two spacing violations from its 44th pass on, the round's
  75-minute routing budget stopped it, and the round was dropped. Setup (-45.6 ps), hold
  (-17.0 ps at FF), slew, the stage margins (16 endpoints) and the routing and drc groups all
  failed on the detailed route's database for that reason.
- Routing and DRC (run16): one M4 spacing violation between `VDD` and a near queue SRAM's
  read-data pin net, in a detailed route that the router counted as clean. Run13 to run15
  took their final wires from ECO routes and passed both groups.
- Layer RC correlation: 32.1% and 87.6% on run15 (run13 31.9% and 87.3%). Three attempts
  missed for one cause (route-1's fit, route-2's refit, and the global route's estimate at
  24.1% and 60.4% in trial rc-3): the detailed router's detours and cuts differ from any
  earlier estimate net by net, and many nets run on M6 and M7, where the single signal wire
  value of the estimate is up to three times the extracted delay.
- Timing margin: run15 meets setup by 0.1 ps. Its reset chain into `u_remap` (+3.1 ps on the
  flow's timer) is mended by the reset tree (+408.8 ps at run16's detailed route), and the
  worst path at run16's detailed route runs from the near port's write ready input to the
  near queue SRAMs' read enables (-47.2 ps).

Not run or not checked: a whole run with an ECO round kept on the two new trees; a routed
round of the ECO's clock balance; the detailed route of trials tree-drs and pb-1; a layer RC
refit committed from run14, run15 or run16.

## Release

Release 1.0 is the design and flow of commit beeadc0 as run15 built and judged it, from a
clean checkout with `make signoff`. It is **not signed off**: run15's verdict is SIGNOFF
FAIL, with the open classes listed above. `signoff run signoff/batfish_pme.toml --release`
ran on run15's build after its sign-off run (8 jobs, with the pending list of this commit,
which a release run does not excuse anyway) and ended in **SIGNOFF FAIL**: 28 groups passed,
and electrical failed on the 19 slew pins alone. The release was first marked on run5's
build of 54b1fe9 (run record run5), whose release run had failed on ir, slack, clocks and
electrical; run15 replaces it. Run16 did not replace it, because its ECO round was dropped
and its verdict is worse. The README of commit beeadc0 itself predates run15, so no commit
yet carries a README that agrees with its own run. The head of main differs from the release
by the reset tree (7c3c675), the scan enable tree (20eaece), the ECO routing change (93e731f)
and documents.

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
