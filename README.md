# Beaminster-SF

Beaminster-SF is one slice of the two-tier snoop filter of a chiplet server processor. It takes READ and EVICT
requests from four clusters, tracks each core's copy in a private tier per cluster (four pipelines on eight 256x64
SRAMs), spills evicted entries to a global tier shared by the clusters (four banks on eight 256x128 SRAMs), orders
moves between the tiers in a tracker, back-invalidates the clusters when the global tier evicts, and answers the home
node over a credit-based 128-bit link. It is implemented flat as `beaminster_sf` in ASAP7 at 900 MHz.

<img src="doc/images/routed.png" width="360" alt="Routed revision A: SRAMs along the west, north and south edges, logic and wiring in the centre">

The picture is the routed revision A of run F3, made by `make routed-picture` from the flow's own report, with the
power grid hidden. `make picture` gives the placed design.

**Revision A is not signed off, and revision B is not built to GDS.** The last routed layout is run F3, built by the
flow of 7dbfcec (RTL of 16ed8ff) without its ECO. The whole `signoff` run on it (run S7, from ddd85a7) ends in
SIGNOFF FAIL. Two checks miss: setup by 19.1 ps on 12 endpoints behind the private pipelines' issue decision and
hold by 5.9 ps at FF on one scan input endpoint (slack), and 19 data pins over 120 ps on three long nets
(electrical). Both are open in `signoff/pending`. The drc, ir, routing and record checks failed only because their
pending rows from F2 had nothing left under them, and those rows are removed. So the deck's judged rules, routing,
IR drop (2.29% on VDD, 1.99% on VSS) and the record (taken again by S7) now pass, with LVS, equivalence, gate-level
simulation, port skew and the other checks. Only SIGNOFF PASS is a sign-off.

Against F2, F3 keeps the clock trunk at the minimum width (no DRC or routing marker is left), drives each scan output
from a buffer of its own, and has M5 power straps every 5.4 um, which took the worst static IR drop from 3.72% to
2.29%. The clock tree still misses 350 ps and 80 ps (399.4 ps and 95.5 ps at SS), after three attempts recorded in
[runs/f4_clock_tree_rebuild.rst](runs/f4_clock_tree_rebuild.rst). The ECO that would repair the last timing
misses has no detailed route at full size (runs E3 and E4), so `make final` still builds from the routed database.
The flow at HEAD also repairs transition after its last global route (7490dfa), which G10 ran and no routed layout
has yet. The records are in [runs/f6_third_routed_layout.rst](runs/f6_third_routed_layout.rst).

An RTL change that took the late issue decision off the missing endpoints (750cee6) gained 135 to 239 ps on them in
ideal-clock timing of its netlist, but at global route (run G10) the misses only moved to the cluster port's head
register inputs, with WNS -15.5 ps against G9's -14.0 ps, so it was reverted (0c6e6eb). The RTL at HEAD is that of
F3.

Revision B has its timing ECO (`make rev-b`), its own limits and sign-off configuration
(`signoff/beaminster_sf_b.toml`) and a size check. Its placement step now completes on F2 (1,015 instances added,
0.82% of the 3% allowed, setup and hold met on estimated parasitics), and on F3 it is estimated to need 338
instances (0.27%) to reach its limits (`make report-rev-b-sizing`). B's detailed routing has not completed on any
layout (runs B1 and B2 on F1), so B has no routed timing, GDS or sign-off yet
([runs/b1_revision_b.rst](runs/b1_revision_b.rst)).

The RTL was frozen at 16ed8ff. From that commit on, RTL changes only for a reason from a report, a review or a failing
test, and the commit names it. 750cee6 was such a change, for the setup misses of runs S6 and G9, and 0c6e6eb
reverts it on the report of G10.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests per 1000 cycles, sustained workload | at least 2000 | 2000 | S7 (bench `workload`) |
| Private hit latency | at most 6 cycles | 6 | S7 (bench `latency`) |
| Global lookup latency | at most 10 cycles | 10 | S7 (bench `latency`) |
| Setup WNS at SS with 5% OCV | 0 ps or better | not met: -19.1 ps on 12 endpoints, extracted | S7 on F3 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps or better | not met: -5.9 ps at FF on 1 endpoint, extracted | S7 on F3 |
| Data transition | at most 120 ps | not met: 19 pins over at SS on three long nets, worst 163.8 ps | S7 on F3 |
| Clock transition | at most 80 ps | clock pins within the sign-off's 60 ps at TT; SS and FF not read | S7 on F3 |
| Clock insertion delay at SS | at most 350 ps | not met: 399.4 ps, extracted (`make check-clock-tree`) | F3 with the parasitics of S7 |
| Clock skew at SS | at most 80 ps | not met: 95.5 ps, extracted (`make check-clock-tree`) | F3 with the parasitics of S7 |
| Port skew | within 5% of the period of the mean | met | S7 on F3 |
| SLVT share of cells | at most 28% | 14.2% (`make check-cells`) | F3 |
| Hold buffers, share of cell area | under 10% | 3.53%, 7,839 buffers (`make check-cells`) | F3 |
| Static IR drop per rail | within 3% | 2.29% on VDD, 1.99% on VSS | S7 on F3 |
| Starting utilization | 53% | 53% at floorplan, 57% routed | S7 on F3 |
| Cells at synthesis | about 50,000 planned | 103,358 (the plan's size is corrected) | S4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (`make mutants`) | b604aaf |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | S4 |
| Scan chains shift | every chain | 16 of 16 on the final netlist (`make check-scan`, 5c07ac9) | F3 |
| Revision B, instances added | at most 3% | 338, 0.27%, counted before repair (`make report-rev-b-sizing`); 1,015, 0.82%, placed by `make rev-b`'s first step on F2 | F3 with the parasitics of S7; F2 |
| Revision B, data pins over 90 ps | none | 1,651 on F3 before B's repair; 29 after B's placement step on F2, estimated | F3 with the parasitics of S7; F2 |

The figures of each run are in [runs/index.rst](runs/index.rst). Figures from placement and global route rest on
estimated parasitics and on the SRAMs' typical-only Liberty, so they are estimates. The plan derives the sizes and
margins in [doc/plan.rst](doc/plan.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): what you see at the ports and registers, the outcomes of requests that meet,
  resets and back-pressure. Verify the block from this.
- [doc/plan.rst](doc/plan.rst): units, pipelines, sizes and margins, clocking, floorplan, power grid and revision B.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover
  them.
- [model/README.rst](model/README.rst): the Murphi models of the protocol and the pipeline.
- [runs/index.rst](runs/index.rst): the table of runs and a record of each run that decided something.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS is a sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, KLayout with its Python
module (GDS stream-out), Verilator, Icarus Verilog, ImageMagick for the picture, and rumur for the protocol models.
The ASAP7 platform, its fakeram macros and the flow's `def2stream.py` and `generate_klayout_tech.py` are used where
they lie under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Two lanes side by side: the four-state reset check, the testbench and the mutants through `signoff`; and synthesis, floorplan, a short placement without timing-driven repair in `build/ci/flow`, the floorplan and scan chain check, `signoff --early` on it, and coverage |
| `make bench`, `make coverage`, `make mutants` | The twelve testbench runs, their line and branch coverage, or the mutant runs, through `signoff` (`SIGNOFF_JOBS=N` sets its thread count) |
| `make fourstate` | Icarus simulation in which no control output may be unknown after reset |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | Flow stages; each restarts from the saved database of the stage before and reruns only when its inputs change. `final` writes the filled database, DEF, netlist, SPEF and GDS of the routed database |
| `make eco` | The timing ECO on the routed database: repair and incremental global route, then detailed routing of the changed nets only, with every other wire held as fixed shapes; not yet part of the chain to GDS |
| `make rev-b` | Revision B, the timing ECO at B's limits on A's final database, through its own routing, fill and GDS in `build/rev_b` |
| `make rev-b-checks`, `make signoff-b` | B's own checks (added instances, cell shares, clock tree, scan) and B's sign-off |
| `make report-hold-cells`, `make report-rev-b-sizing` | Hold cells by endpoint class, and what revision B would have to add, on a routed database |
| `make handoff` | The hand-off views of a revision in `<build>/handoff`: GDS, netlist, abstract LEF, Liberty and SPEF at SS, TT and FF, and a resolved SDC for each mode (`HANDOFF_BUILD=build/rev_b` for revision B) |
| `make check-views` | Compares each Liberty view with flat timing of the same database on every port group, within 5 ps or 3%, after its broken case |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets, after showing that it fails on a broken case |
| `make check-cells`, `make check-clock-tree` | SLVT share and hold buffer area, and insertion delay and skew at SS, FF and TT, each after its broken case |
| `make check-scan` | Shifts a pattern through every chain of the final netlist, after a broken case |
| `make signoff` | Builds revision A to GDS, runs its whole sign-off, its hand-off views and their comparison, and all the project's own checks, then revision B's sign-off and checks (hours, outside CI; not yet run end to end) |
| `make routed-picture` | The routed picture above, from the final stage's report |
| `make model` | Both Murphi models and their fault runs (outside CI) |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. Everything is
rebuilt from the committed files. CI took 11.5 minutes from a fresh clone of 0c6e6eb with an empty home folder, on a
machine that was running other work. Do not run a `check-*` target while flow stages are being rebuilt, because
make then starts the changed stages again beside them. Its placement is not timing-driven and skips repair, so
the full flow's placement (41 minutes in run P11) runs only outside CI.

## Open items

- The clock tree misses its targets: 399.4 ps of insertion delay and 95.5 ps of skew at SS on F3's sign-off
  parasitics. Three attempts (the tuned tree builder, a distribution built by the flow, and the upper levels alone
  on M6 and M7) estimate 388.9 to 426.6 ps. At the 0.6 ps per um that the trunk takes at SS, no tree from the
  southwest clock pin estimates under about 330 ps (runs/f4_clock_tree_rebuild.rst).
- Setup misses by 19.1 ps on 12 endpoints: `replay_valid` of the private pipelines through about 30 levels of the
  issue decision into the cluster port's head and skid clock gate enables, its ready register and the SRAM enables.
  Hold misses by 5.9 ps at FF from `scan_in[7]` (S7). Moving the decision to the last gates in the RTL (750cee6,
  reverted) only moved the misses to the port's head register inputs (G10), because `replay_valid` selects the
  request whose line the conflict compares read. The compares would have to stop waiting for that select.
- 19 data pins exceed 120 ps at SS (worst 163.8 ps) on three nets that placement buffers drive over 110 to 131 um.
  The global routes' estimate put them at 120.2 ps or less, and the flow repaired transition before its last global
  route, not after it. It now repairs after it as well (7490dfa), which left no pin over the limit at global route
  in G10, not yet routed.
- The ECO stage has no detailed route at full size. Its held-wire route left 82,431 violations after iteration 0
  (run E3), and a plain detailed route of the ECO database grew to 43.6 GB at a fifth of iteration 0 and was stopped
  by the kernel (run E4). `make final` therefore builds from the routed database without the ECO.
- Detailed routing of the whole block peaks at 41.8 GB at 10 threads (runs R3 and R4), against the aim of about
  32 GB. About 37 GB of it does not depend on the thread count, and fixing glibc's mmap threshold did not change it
  (run E4). Routing took 6,605 s on R4 and ended with no violation at iteration 7.
- The drc check ran the deck on 126 of the die's 630 windows, as the sign-off does by default, and does not judge
  17 rules that stock blocks also break (51,552 markers on F3).
- Revision B is not routed, timed on routed wires, filled, streamed or signed off. Its placement step completes on
  F2 since ddd85a7, and its route has the same memory limit as the ECO's. Its checks have been run only on their
  broken cases.
- The hand-off views of F3 agree with flat timing within 5 ps or 3% at SS, TT and FF on every port group (`make
  check-views` on F3 with the parasitics of S7). On F2 `apb_prdata[22]` was 19.5 ps early at SS because
  `scan_out[15]` hung on the same flip-flop output and a Liberty arc cannot carry another port's load
  (doc/integration.rst); F3 drives each scan output from a buffer of its own. The views carry no derate and only the late clock-to-output, because `write_timing_model` writes no early
  arc, so a receiver's hold check on them is optimistic by up to 269.5 ps at SS. They turn the reset bounds into
  setup arcs. doc/integration.rst gives the figures to use instead. Revision B has no views, and no shift-mode
  Liberty is written.
- Two control mutants survive: cluster port 1 giving home snoops priority over back-invalidations (the specification
  sets no order there), and bank 1's initialization counter bit 5, whose change writes every row in another order and
  cannot be seen at the pins. The sign-off's proof of it ran out of time.
- The sign-off extraction gives the same parasitics at every corner, because the kit's extraction rules hold one RC
  corner, so FF timing differs from SS only by the cells.
- CI's placement is not timing-driven and skips repair, so the flow's placement repair runs only outside CI.
- The home snoop in the workload comes every 64 cycles. At one every 16 cycles the rate is 1957 (run W6).
- The message model leaves out replay and the global replacement order, and the completion check is shown only by
  its fault run (model/README.rst).
